SRAM controller arbitration
===========================

Each external SRAM has its own controller in sram_clk (120 MHz), and the two controllers are identical. Capture word n is written to SRAM A when n is even and to SRAM B when n is odd, at address n >> 1, so each controller sees its own capture stream in address order. A controller issues at most one request a cycle to a pipelined no-turnaround SRAM of 2M x 36 words. The requests come from three sources: capture writes from the capture FIFO, replay reads toward the replay FIFO, and the scrub engine's read-modify-write. Every word is stored with its SECDED (36,29) check bits.

Request pipeline
----------------

A request granted in cycle c is registered in the issue register in the fabric, then in the I/O output cells, and passes through the stages below. The SRAM clock is forwarded inverted, so the SRAM samples its pins in the middle of each cycle. Read data leave the SRAM after its second edge following the address and are captured in the I/O input cells at the end of cycle c + 5.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Read
     - Write
   * - c
     - arbiter
     - request granted
     - request granted
   * - c + 1
     - issue register
     - address and control levels registered
     - address, data and control levels registered
   * - c + 2
     - I/O output cells
     - SRAM samples the address in mid-cycle
     - SRAM samples the address in mid-cycle
   * - c + 3
     - SRAM pipeline
     -
     - data in the second data stage, data pins enabled for the next cycle
   * - c + 4
     - SRAM pipeline
     - SRAM drives the data after the mid-cycle edge
     - data at the pins, word written at the mid-cycle edge
   * - c + 5
     - I/O input cells
     - data captured at the end of the cycle
     -
   * - c + 6
     - input register
     - data from the input cells
     -
   * - c + 7
     - controller output
     - ``read_data`` with ``read_valid`` and ``read_scrub``
     -
   * - c + 8
     - replay FIFO write
     - replay word written into the FIFO at the end of the cycle, syndrome and parity formed
     -
   * - c + 9
     - ECC check
     - single-error and uncorrectable flags, counted in the shared logic one cycle later
     -

The pipeline model takes these latencies as parameters.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Cycles
     - Meaning
   * - ``OUTPUT_REGISTER``
     - 2
     - grant to the address at the pins (issue register and output cells)
   * - ``WRITE_DELAY``
     - 2
     - address sampled to write data sampled (late write)
   * - ``READ_LATENCY``
     - 3
     - address at the pins to read data captured in the input cells
   * - ``INPUT_REGISTER``
     - 2
     - input cells to the controller's read outputs
   * - ``READ_TO_WRITE``
     - 3
     - fewest cycles from a read grant to a write grant
   * - ``WRITE_TO_READ``
     - 2
     - fewest cycles from a write grant to a read grant
   * - ``FETCH_CYCLES``
     - 6
     - fewest cycles between two capture FIFO reads

A write therefore lands 4 cycles after its grant, read data leave the controller 7 cycles after the grant, and a replay word is written into the replay FIFO at the end of cycle c + 8. Both kinds complete in grant order. The SRAM's own forwarding of a pending late write to a read of the same address is not relied on. A read granted 2 cycles after a write, the earliest that the gap allows, has its address sampled on the edge at which the write lands, and the model counts it as returning the old word, as it does for every read sampled before the landing. No read-after-write bypass is built. A replay read never follows a capture write that closely (see Capture start and completion), a scrub read does so only after a stop (see Stop), and a replay read that follows a scrub write-back to the same address decodes to the same value either way.

Replay words enter the replay FIFO with their check bits and are corrected after it. Their errors are counted from the syndrome formed alongside the FIFO write. A scrub read leaves the controller with ``read_scrub`` set, the scrub engine checks it in the next cycle, and its write-back request is registered a cycle after that, so a write-back is granted no earlier than 10 cycles after its read. The pipeline model follows these cycles.

Sides and shared logic
----------------------

SRAM A's pins are on the left edge of the device and SRAM B's on the right, with the FIFOs and the command and reset logic between them. Each side (``sram_side``) therefore holds everything that runs at the rate of its own pins: the controller with its arbiter and I/O stages, the capture slot, the replay read engine (address, read count, request and reads in flight) and the ECC check of returned words. The shared logic in ``sram_subsystem`` holds the held commands, the capture engine's fetch from the capture FIFO, the counts of words taken and written, the end of a capture and of a pass, the replay FIFO write registers, the credit comparisons and the ECC counters.

Every signal between a side and the shared logic leaves a flip-flop and reaches a flip-flop through at most one LUT level, so a route across the device is never in series with more than one LUT. The registers at both ends of each crossing are listed below. When a voted register's output crosses, its vote is the one LUT level, and the registers stay triplicated on both sides.

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Logic between
   * - pass start
     - ``start_issue`` of the side (voted)
     - ``start_seen`` and four ``start_part`` registers (voted)
     - vote
   * - halt
     - ``halt_issue`` (voted)
     - ``halt_seen`` (voted)
     - vote
   * - credit, last read of the pass
     - ``credit``, ``last`` of the side (voted)
     - ``credit_seen``, ``last_seen`` (voted)
     - vote
   * - slot load, address and word
     - ``slot_load``, ``load_address``, ``fetched``
     - ``slot_valid``, ``slot_address``, ``slot_data``
     - one LUT into ``slot_valid``, none into the others
   * - capture running
     - ``slot_enable``
     - ``slot_valid``
     - the same LUT
   * - write granted
     - ``granted``
     - ``granted_seen``, ``granted_high`` (voted)
     - none
   * - write stages busy
     - ``busy``
     - ``drained``
     - one LUT
   * - every read returned
     - ``done`` (voted)
     - ``done_seen`` (voted)
     - vote
   * - replay word and valid
     - ``read_data``, ``read_valid``
     - ``replay_data``, ``replay_write``
     - one LUT with the vote of ``masking``
   * - ECC flags
     - ``corrected``, ``uncorrectable``
     - ``corrected_seen``, ``uncorrectable_seen``
     - none

Each side's issue register takes its address and data from the capture slot, the replay read engine or the scrub engine. The select signals do not come from the voted request registers. Each group of pins (address bits 0 to 6, 7 to 13 and 14 to 20, and each byte lane of 9 data pins) has its own registered copy of them, loaded from the same next value as the voted registers, and the replay read address reaches the issue register from a plain copy of the voted address loaded the same way. The first write-data stage has one copy per byte lane, which drives the output enables of that lane's pins. The voted registers therefore stay together in the side, and only the plain copies are drawn towards the pins. A copy that is upset is loaded again in the next cycle, so at most one request can take a wrong address or data from it.

The SRAM output enable is low in cycles c + 4 and c + 5 of a read. Its output cell loads a plain register (``output_enable_n``), which takes the same level a cycle ahead from the next values of the read and scrub stages, cleared like them by a reset or a cancel. The route to the pin therefore starts at a flip-flop, and the stage registers stay beside the controller.

The registers that receive a vote from the other part have no reset of their own, because they follow reset registers of the sending part. The domain reset itself reaches the flip-flops of both sides from the domain's reset vote. The copies of a voted register carry ``keep``, so synthesis folds the reset into their data logic (up to three LUT levels in the sides) instead of the flip-flops' reset input.

A side grants a replay read at most every other cycle. Its address and read count step in the cycle after each grant, to values formed in the cycle before, and the counts of words taken and written in the shared logic step the same way, since words are taken 6 cycles apart. Each half of a counter has its own registered copy of the controls that step or clear it, so that no vote drives a whole counter. The read count runs from the pass length less one down to -1, and the counts of words still to take and still to write run down the same way, so a sign bit ends each of them without a wide comparison.

The registers on the crossings change the cycle relations below, which the pipeline model follows. A pass that starts at cycle t sets the side's first request for t + 3. A halt at cycle h reaches the sides at h + 2. A capture word is placed in its slot 6 cycles after its capture FIFO read, and the shared logic counts the slot free again 3 cycles after the write is granted. The capture still completes at the end of c + 6 for a last write granted in cycle c, because the registered busy flag of each side leaves out the last write stage. The capture count reaches the status two cycles after the counts of words written.

Arbitration
-----------

One request is granted a cycle, in the priority order of the table. The scrub engine raises at most one of its two requests at a time.

.. list-table::
   :header-rows: 1

   * - Priority
     - Request
     - Raised when
   * - 1
     - capture write
     - the controller's capture slot holds a word
   * - 2
     - replay read
     - a pass is running, addresses remain, no halt has reached the side, no replay read was requested in the cycle before, and the replay FIFO level three cycles before was at most ``CREDIT_LEVEL`` (see Replay credits)
   * - 3
     - scrub write-back
     - the scrub entry holds a corrected word and its written-since flag is clear
   * - 3
     - scrub read
     - the scrub entry is empty and no capture is running

The data pins are driven by the SRAM for a read and by the FPGA for a write, and the arbiter keeps the two drivers apart. A write is granted no earlier than 3 cycles after a read, and a read no earlier than 2 cycles after a write. A request held by one of these gaps is not passed over, so every request below it waits too. After an sram_clk reset both gaps start as if a read and a write had been granted in the last reset cycle, so the first read can be granted in the second cycle and the first write in the third cycle after the reset ends.

Capture writes and replay reads never compete, because the sequencer never runs a capture and a pass together. The priority order decides between a capture write and a pending scrub write-back, and between a replay read and the scrub. The two controllers share one capture FIFO, from which a word is taken at most every 6 cycles, so each controller has at most one capture write every 12 cycles. The read-to-write gap never holds a capture write, because no replay read is granted while a capture is running, and the first capture word reaches its slot 7 cycles after the capture begins, later than the read-to-write gap of any scrub read granted in its first two cycles.

Replay credits
--------------

Each side's read request is a register. It is set for the next cycle while addresses remain, no halt has arrived, the side's credit flag is set and the request is clear in the present cycle, so a side requests at most every other cycle. Its 60 million reads a second are well above the 21.4 million that the replay needs. The shared logic compares the write-side level of the side's replay FIFO with ``CREDIT_LEVEL``, which is 504 of the 512 words, and registers the result, and the side registers it again. A request therefore follows the level of three cycles before. A read is granted 9 cycles before its word is in the FIFO, so the 12 cycles from a level to the last grant that it allows hold at most 6 grants, and a level of 504 can be followed by 6 more words. The words in the FIFO plus the replay reads in flight therefore never exceed 510.

The level is the FIFO's own write pointer less the read pointer crossing from corr_clk, so a late pointer only holds reads back, and it is cleared only with the FIFO's reset. Each side counts its replay reads from the cycle after the grant to its read outputs and reports, through a register, when it has no address left and no read in flight. The shared logic ends the pass when both reports are set, and ignores them for the three cycles after a start, before which they can still describe the previous pass. For a last read granted in cycle c the word is in the FIFO at the end of c + 8, and the replay engine goes idle at the end of c + 10. A halt clears the count of reads in flight together with the reads. A pass that ends early is ended by its stop or FIFO reset, never by the reports.

Scrub read-modify-write
-----------------------

Each side has its own scrub engine, which walks the words of its SRAM that hold the capture, in address order, with one read-modify-write at a time. SRAM A is walked over words 0 to ceil(N / 2) - 1 and SRAM B over words 0 to floor(N / 2) - 1 for a range of N words, so both walk the range in its own word order side by side. After the last word the walk returns to word 0. Words beyond the range are never read, because they may hold data that are not codewords.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - scrub read rate
     - one read every ``SCRUB_INTERVAL`` = 64 cycles on each side (1.875 M reads/s), while no capture runs
   * - scrub write-back
     - after a scrub read whose word had exactly one flipped bit (odd parity and a syndrome that names a position)
   * - walk of a full capture
     - 2,097,152 words x 64 cycles / 120 MHz = 1.118 s on each side, both sides at once, so the whole capture of 4,194,304 words is walked in 1.118 s
   * - share of SRAM cycles
     - 1.6 % for scrub reads, against 17.9 % for replay reads

A read is due every 64 cycles from a free-running counter. A due read is requested as soon as the entry is empty and is granted within a few cycles, because replay reads come at most every other cycle and the gaps last at most 3 cycles, so a read-modify-write has finished long before the next read is due and the walk keeps its rate during a pass. A due read waits while a capture runs.

The entry in use is the walk address, a written-since flag and the corrected word. The read's data leave the controller 7 cycles after its grant with ``read_scrub`` set, and the side's ECC check forms their syndrome and parity in the next cycle. With no flipped bit, or with an uncorrectable word, the engine moves to the next address. With one flipped bit, the word with that bit inverted is registered, and its write-back is requested as a write at the lowest priority. The read and write-back requests are separate registers, loaded from the entry's state of the cycle before and cleared after their grant, so a request reaches the controller a cycle after the state that allows it. The walk address moves two cycles after the engine has finished with an entry, from move and clear controls registered for each 7-bit part of it, and no read is requested until it has moved.

The written-since flag is cleared when the scrub read is granted. Each capture write granted to the walk address is registered in the cycle after its grant, and that register sets the flag. The comparison of the capture slot's address with the walk address is itself registered in three parts from the slot's next address, which is exact while an entry is in use because the walk holds from the cycle before the scrub read's grant until the entry is finished. The write-back request is not loaded while either flag is set, and the controller withholds a write-back grant while the capture-write register is set, so it is never granted in the cycle in which a capture write to its word becomes known. A set flag drops the write-back, and the engine moves to the next address. A scrub write-back therefore never overtakes a capture write, and a capture write granted after the write-back lands after it in grant order, so the capture word stays in the array. A dropped word is read again on the next walk.

The range of the walk is set when a capture completes and when a pass starts, from the capture's or the pass's word count. A completed capture also returns the walk to word 0, once the entry in use has finished. A pass start keeps the walk position, so the walk is not restarted by the 336 passes of a search. The engine does not scrub until a capture has completed or a pass has started since the last sram_clk reset, and a side whose range holds no word does not scrub.

.. list-table::
   :header-rows: 1

   * - Event
     - Effect on the scrub
   * - capture command
     - No scrub read is granted from the third cycle of the capture on. A read-modify-write in flight carries on, and a capture write to its word drops its write-back. The walk position is kept.
   * - capture complete
     - The range becomes the new capture and the walk starts again at word 0. Scrub reads are granted again from c + 11 for a last capture write granted in cycle c.
   * - capture that does not complete (stop, front-end clock loss, fe_clk reset)
     - The range and the walk position are kept, and scrubbing resumes when the capture ends. The walked words then hold either the old or the new capture, and every one of them is a codeword. The last words written can be restored to the old capture by a write-back (see Stop).
   * - pass start
     - The range becomes the pass's word count and the walk position is kept.
   * - replay reads, pass end, pass abort, stop during a pass
     - Scrub reads and write-backs take the cycles that replay reads leave. A cancel of the replay reads leaves scrub reads in flight alone, and a scrub word never enters the replay FIFO or the count of replay reads in flight.
   * - corr_clk reset or replay FIFO reset
     - None, apart from the pass abort above.
   * - sram_clk reset
     - The entry is emptied and the walk returns to word 0 with no range, so scrubbing stops until the next capture completes or pass starts. A write-back granted before the reset lands.

Every scrub read is a decoded read and is counted in ``ECC_SRAM_A`` or ``ECC_SRAM_B`` as a replay read is: a word with one flipped bit adds one to bits [15:0], whether or not its write-back is dropped, and an uncorrectable word adds one to bits [31:16] and is left as it is. A single flipped bit in a capture word is therefore counted once on each pass that reads it before the scrub reaches it, once by the scrub, and not again. An uncorrectable word is counted once a walk, and at 1.118 s a walk saturates the 16-bit count in about 20 hours.

Capture start and completion
----------------------------

A capture, pass or stop command is registered once more in the shared logic when it arrives, so that the link's votes and the decode of its operation stay off the logic's paths, and every command acts one cycle after it arrives. A capture or pass command is then held until it can start. A capture begins two cycles after its command arrives if the replay engine is idle, and otherwise as soon as the engine stops. A pass begins once no capture is running or held and both replay FIFOs are out of reset. A capture command during a pass, or a pass command during a capture, is an error that the sequencer never causes.

The capture engine reads a word from the capture FIFO at most every 6 cycles and places it in the slot of its controller 6 cycles after the read, through the load register in the shared logic. The block RAM's clock-to-output time of about 5 ns leaves no room for logic behind the FIFO, so the word is registered as it leaves the FIFO, and the correction of its first-word flag is formed from that register and registered in the next cycle. The take of the word is decided from it in the third cycle after the read. The engine reads the next word for a side only when the shared logic's busy flag for that slot is clear, which happens 3 cycles after the slot's write is granted. Words alternate between the sides, so in normal operation the flag is clear 3 cycles before it is needed. Words ahead of the first word whose first-word flag is set are left from an earlier capture and are dropped. Every word from the flagged one on is written.

The scrub engine sees a capture through its read request, which is registered from its side's slot enable and so follows the shared capture state by two cycles. No scrub read is issued from the third cycle of a capture on. A scrub read granted in the first two cycles, or any scrub read-modify-write in flight when the capture starts, carries on. Its write-back is still requested at the lowest priority, and any capture write to its address drops it.

A capture is complete when every word has been granted and the write stages of both controllers have been empty for a cycle. For a last write granted in cycle c, which lands in c + 4, the capture is complete at the end of c + 6, and only then does the sequencer set capture-valid. Scrub reads are granted again from c + 11 and sample the array from c + 13. Counting the capture complete at its last grant would let a scrub read of a just-written address return the old word, and a corrected old word would then be written back over the capture.

Pass abort and replay FIFO reset
--------------------------------

A pass is ended early by resetting the replay FIFO, which is one reset unit with its corr_clk side. The write side sees a reset of the corr_clk side a few sram_clk cycles later and stays in reset for at least 2 sram_clk cycles, because the in-reset state crosses both ways through synchronizers. In every cycle in which the write side of either replay FIFO is in reset, or in the cycle after a stop arrives, the shared logic halts the pass. Its halt register reaches each side one cycle later and the side's halt register one cycle after that.

For a halt in cycle h, each side in cycle h + 2 withholds its read grant, withdraws its request and clears its read stages and its read outputs, so every replay read granted up to h + 1 is cancelled. The words that left the sides in h + 1 and h + 2 are masked at the FIFO write registers. The word that left in cycle h is written in h + 1, while the FIFO is still in reset, and is dropped there. No word of the aborted pass can therefore reach the FIFO after its reset ends. After a stop that word does enter the FIFO, and the domain resets that follow the stop in a pass abort remove it.

A capture command that arrives while the replay engine still runs is held until the engine stops. A capture may therefore begin while the FIFO reset is still running, with cancelled replay reads and a scrub read-modify-write in flight. A pass command waits until both FIFO resets have ended, and after a pass abort the sequencer sends none until then.

A pass command that is already held when the reset reaches the write side is cleared while the write side of either replay FIFO is in reset. Otherwise that pass would start when the reset ends and fill the FIFO with words of a pass that the corr_clk side no longer runs (see Counterexamples).

Stop
----

The sequencer sends a stop to end a capture early (host abort, front-end clock loss, a domain reset or a command time-out) and, in a pass abort, before it resets the sram_clk and corr_clk domains. The stop has no state of its own. It is registered on arrival like the other commands and acts in the next cycle, called s below.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Capture
     - Pass
   * - s
     - A held capture command is cleared, unless it begins in this cycle. A running capture ends, unless it completes in this cycle. The fetch returns to its waiting cycle, so a word read from the capture FIFO in this cycle is dropped and no further word is read or taken.
     - A held pass command is cleared and no pass starts. The pass is halted for this cycle only, and the replay engine is idle from s + 1.
   * - s + 1
     - A word already in a side's slot can still be granted.
     - The word that left a side in s enters the FIFO.
   * - s + 2
     - The word taken in s, decided in s - 1, reaches its slot and can be granted. The slot enable is clear, so no slot holds a word after this cycle.
     - Each side cancels every replay read granted up to s + 1, withholds its read grant and stops requesting. The words that left in s + 1 and s + 2 are masked.
   * - s + 3
     - The first scrub read can be granted.
     -

Capture writes granted in s + 1 and s + 2 land 4 cycles after their grants, like every other write. The stopped capture never sets capture-valid. A capture that completes in cycle s is complete in the controller, but the sequencer has already gone on to stop it and leaves capture-valid clear.

A scrub read granted 2 cycles after a capture write to its word samples the word on the edge at which the write lands. Only a stop lets a scrub read follow a capture write this closely. The written-since flag takes only the capture writes granted from the cycle before the scrub read's grant on, and the write-to-read gap keeps every write out of that cycle, so the flag misses this write. The capture-write register compares a write's address with the walk position of the cycle before the write, which differs from the read's address only for a write in the cycle before the grant, and the gap rules that write out too. If the SRAM returns the old word and it has one flipped bit, the corrected old word is written back over the capture word. With the SRAM's forwarding of its pending write, which the testbench's SRAM model has too, the read returns the capture word and nothing is written back. Both outcomes are accepted. The stopped capture is never used, both words are codewords, and the next complete capture writes every word of its range before capture-valid is set. A write-back never lands over a capture word whose write was granted after its scrub read, after a stop as at any other time.

Two rules on the command timing keep a stop in step with the capture engine. The command link delivers one command at a time and takes more than ten sram_clk cycles for each.

- A capture begin takes precedence over a stop in the same cycle. A stop that acts just as a held capture command can begin is therefore lost, and that capture runs until the next capture command restarts it, with scrubbing held off meanwhile. A capture command is held only while the replay engine runs, and its stop follows it by at least one link transfer, so this needs a replay engine that is still running more than ten cycles after the capture command arrived and stops in the cycle before the stop acts. The sequencer sends a capture command only while no search runs.
- The counts of words written take each grant two cycles after it is given and are reloaded two cycles after a capture command arrives. A capture command that arrives within two cycles after a stop would count a grant of the stopped capture as its own and complete one word short.

sram_clk reset
--------------

A reset of the sram_clk domain discards every read in flight, because the read stages, the read outputs and the replay FIFO write register are reset. A request granted in a reset cycle is dropped. A write granted before the reset keeps its address, data and enable in the output cells and write stages, which have no reset, and lands 4 cycles after its grant as usual.

The controller takes requests and commands again from the first cycle after the reset, subject to the gaps above, and does not wait for the held write. Every write lands a fixed 4 cycles after its grant, so a write held through the reset lands before any write granted after it, and a read granted after the reset samples the array after the held write has landed. The reset aborts a capture in progress, which clears capture-valid, and it resets the replay FIFO with its corr_clk side, which aborts the pass. The scrub entry is emptied, so no write-back is requested after the reset, although one already granted lands.

Apart from the held write, the array keeps its contents through the reset, so a complete capture stays valid. The models let a pass follow a reset that arrived outside a capture and check its data.

Model checking
--------------

The arbitration is checked with two Murphi models. ``make model`` runs them through ``model/murphi/run.sh``, the pipeline model in two configurations, and the script generates each verifier with rumur, compiles it and fails on any error, deadlock, unreached cover point or run longer than 5 minutes.

``sram_messages.m`` models the sequencer, the controller's engines, the arbiter, the SRAM as an in-order queue of requests, the replay FIFO and its credit return, and the corr_clk reader, each acting at its own pace. A command, status or data message that arrives in a state that does not expect it is an explicit error. It takes the credit as the FIFO count plus the reads in flight, which the level rule above bounds, and it keeps the controller in reset until the held write has been performed, which orders its queue as the fixed write latency does. Its sequencer waits for the end of a replay FIFO reset before a capture command as well.

``sram_pipeline.m`` steps the controller and its engines one sram_clk cycle at a time through the stages above, register by register: the gap counters, the issue, output, write and read stages, the capture engine with its fetch counter, first-word flag, load register, slot, the slot's busy, granted and enable flags and the finished flag, the commands registered on arrival and held, the replay engine's shared start, halt, mask, credit and end-of-pass registers, the side's copies of them with its request, registered grant and report of every read returned, and the replay FIFO level. It adds the scrub entry at the controller's scrub port, with the ECC check's cycle, the write-back request register, the register that holds a capture write to the entry's word for one cycle and the hold that this register puts on the write-back grant. A scrub read may be requested in any cycle in which no entry is in use and the slot enable of the cycle before was clear. It chooses the capture FIFO's output (stale words ahead of the first-word flag included), the corr_clk reader, the scrub pacing and the cycle in which a corr_clk reset reaches the FIFO's write side afresh each cycle.

The pipeline model steps the stop as the RTL takes it: the registered command, the held commands that it clears, the end of the capture and its fetch, the stopped capture's last words, which still reach their slots and are written, and the one-cycle halt of a pass. Its sequencer sends the stop of a capture once the capture has begun, and the stop of a pass once the corr_clk side has stopped taking words, at least two cycles after the command before it. The sram_clk reset of the pass abort follows in any later cycle. A capture command after a stop waits until the stopped capture's last words have been granted and counted. These are the two timing rules of Stop, which the command link keeps with a wide margin.

Both models check the properties below, and the pipeline model checks the stop as well.

.. list-table::
   :header-rows: 1

   * - Property
     - Check
   * - data
     - every replay word equals the last capture word written to its address, after correction
   * - order
     - replay words pass through the FIFO in address order, with none lost or repeated
   * - capture
     - while capture-valid is set, every array word holds the capture stream
   * - scrub
     - a scrub write-back lands only on the word that it read, or restores the old word over the stopped capture's word after a scrub read sampled as that word's write landed
   * - stop
     - no replay word enters the FIFO later than the cycle after the stop acts, and a scrub read samples a word as a capture write to it lands only after a stop
   * - flow
     - the replay FIFO never overflows, and the credit keeps the words in it plus the reads in flight in range (within ``CREDIT_LEVEL`` + 6 in the pipeline model)
   * - deadlock
     - from every reachable state the controller can return to idle (rumur liveness), and no state is without a successor

Named cover points (for example a capture starting as replay reads are cancelled, a dropped write-back, the replay FIFO at its credit bound, a stale capture word dropped, a request held by each gap, a write held through a reset landing after it and a write-back withheld in the cycle in which a capture write to its word is seen) must each be reached, so a run that never reaches one of these cases fails. The pipeline model never reaches a capture write held by the read-to-write gap, and has no cover point for it.

The sizes are the smallest at which the requests collide. Each controller has 3 addresses. The message model's FIFO has a depth of 2, so that three replay reads can be outstanding against it, and at most 3 SRAM requests are in flight. The pipeline model keeps the RTL's credit margin of 8 words below the depth, so its FIFO has a depth of 8 and a ``CREDIT_LEVEL`` of 0. A pass there reads 7 words on the modelled controller, word n from address n mod 3, one more than the credit lets into the FIFO at once, and a capture has 5 words, 3 of them on the modelled controller including the last. Capture data are tags of 3 capture generations times 3 addresses, so a stale or misplaced word differs from the expected one. A run may include one sram_clk reset and one replay FIFO reset at any point, and any number of single-bit upsets in the array while no other word is corrupt. The write side of the replay FIFO stays in reset for at least 2 cycles.

The constants ``RESETS``, ``ABORTS`` and ``STOPS`` give the number of sram_clk resets, replay FIFO resets and stops in a run, and are 1, 1 and 0 in ``sram_pipeline.m``. ``run.sh`` also generates ``sram_pipeline_stop`` from it, with 0, 0 and 1, so that the only resets of that configuration are those of a stopped pass. A cover point that needs a stop, or a replay FIFO reset, counts as reached in a configuration that has none.

Both models pass against the controller as it is in the RTL, with the figures below (``runs/model-1.md``).

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Check time
   * - ``sram_messages``
     - 411,033
     - 1,619,784
     - 5 s
   * - ``sram_pipeline``
     - 1,630,972
     - 4,365,710
     - 156 s
   * - ``sram_pipeline_stop``
     - 551,431
     - 1,273,611
     - 38 s

The check times are for two threads and include the liveness proof, which takes most of the pipeline model's time. Generating and compiling each model takes about 4 s more. The registered commands and the scrub entry's check cycle and write-back request raised the pipeline model from 1,411,903 states, which took 132 s on the same machine. Three larger configurations also pass, run by hand with two threads on a shared machine: the pipeline model with ``RESETS`` and ``ABORTS`` set to 2 (5,967,535 states, 577 s) and with 4 addresses (2,809,874 states, 352 s), and the message model with two sram_clk resets, two pass aborts and 4 requests in flight (2,209,941 states, 31 s). They take longer than ``make model`` allows and are not part of it. With one sram_clk reset, one replay FIFO reset and one stop in a run (``STOPS`` set to 1 in ``sram_pipeline.m``), the pipeline model passes with 14,584,903 states in 1,475 s, most of them in the liveness proof, which is far longer than ``make model`` allows.

The models leave out the following:

- the second controller, which the pipeline model reduces to granting each of its capture words in the cycle in which the word reaches its slot (its grant reaches the shared logic two cycles later and its write stages are not modelled), and the merge of the two replay FIFOs in corr_clk
- double-bit errors, and upsets in registers, in the pipeline and in FIFO contents
- the data bus itself, so the gaps are checked only as stalls of the arbiter and a shorter gap is not detected
- the stop in the message model, and in the pipeline model a stop while a capture command is held and a capture command sooner after a stop than the timing rules of Stop allow (``make model`` leaves a stop together with an sram_clk reset or replay FIFO reset of its own to the larger run above)
- the ECC check and error counters of replay words
- capture FIFO overflow, front-end clock loss and the capture word rate (a word may be offered at every FIFO read)
- the clock-crossing delays (the pipeline model returns a credit one cycle after the word is taken and sees commands at once, while the message model allows any delay)
- the scrub pacing, the walk range and the walk's restart after a capture, so a scrub read may be granted in the cycle after an entry finishes, two cycles before the RTL allows, and from c + 9 after a capture instead of c + 11
- the real replay FIFO depth and pass length
- the separate reset copies of each side's replay reads, scrub engine and word ranges, which the models take as one sram_clk reset
- the triplicated copies of the control logic, which are modelled as one

Each model was also run with faults placed in copies. In the message model, the written-since flag never set gives a scrub write-back overwriting newer capture data, the credit check leaving out the reads in flight gives a replay FIFO overflow, and the credit return removed leaves every pass unfinished, so its cover point is never reached. In the pipeline model, the written-since flag never set gives the same scrub error, and so does a write-back grant that ignores the capture-write register. A capture that takes words without the first-word flag breaks the capture check. A mask at the FIFO write registers that is never set lets a word of an aborted pass reach the FIFO after its reset, with no pass running. A credit level one word higher, or a side that may request in consecutive cycles, breaks the credit bound. Each of these faults fails in both configurations, in the stop configuration the first-word fault at the check of a scrub read sampled as a capture write lands, and the mask fault as a word entering the FIFO after the stop.

Three faults fail only in the stop configuration. A capture-write register that is set only while the capture runs misses the write of the stopped capture's last word, granted in s + 1, to the word of a scrub read-modify-write that was in flight when the capture began, and the write-back then lands over it. A stop that does not halt the pass lets the replay reads go on, and their words enter the FIFO after the stop. A cancel that does not withhold the read grant of its own cycle lets a read granted in s + 2 escape the one-cycle halt of a stop, and its word enters the FIFO in s + 10. This fault passed before the stop was modelled, because a FIFO reset and its halt last at least 2 cycles.

Three faults pass, and the reason is given for each. A capture that completes without waiting for the write stages passes, because the grant reaches the word count 3 cycles after it is given, when the modelled write has already landed, and the second controller's write stages are not modelled. A pass end that does not ignore the side's report for three cycles after a start passes (3,512,470 states, 337 s, longer than the limit of ``make model``), because the sequencer never overlaps a pass with another command. A read-to-write gap of 2 cycles passes, because the data bus is not modelled. The faults that fail were run on the present pipeline model, and the three that pass were run again in its stop configuration only (about 551,000 states each), where they pass too. The committed configuration has the same states as before the stop was added. The message model's faults were run on its form of commit 8431fbd, which is unchanged since.

Counterexamples
---------------

The counterexamples below were found while the models were built, and each decided a rule stated above. The first four were found with the planned pipeline, in which a write landed 3 cycles and decoded read data arrived 5 cycles after the grant, the next two with the pipeline of the RTL, the next with the split into sides, and the last three with the stop. The last three were found against the RTL as it stands.

.. list-table::
   :header-rows: 1

   * - Model
     - Failing case
     - Decision
   * - pipeline
     - A pass issues replay reads of addresses 0 and 1 and is aborted while both are in flight. The FIFO reset clears the count of reads in flight, and the read of address 0 then reaches decode, so the count underflows. Had the FIFO reset ended first, the stale word would have entered the next pass.
     - replay reads in flight are cancelled together with their count, the read granted in the cycle of the abort included
   * - pipeline
     - The credit counters were cleared when the replay engine went idle after its last read returned, with two words still in the FIFO. The corr_clk side then took a word, and the returned credit took the count below zero.
     - the credit is the FIFO's own level and is cleared only with the FIFO
   * - pipeline
     - The capture was counted complete at its last issue. Capture writes to addresses 0, 1 and 2 were issued in cycles c to c + 2, and a scrub read issued in c + 3 sampled the array at the end of c + 4. The write to address 1 lands on that edge and the write to address 2 one edge later, so a scrub read of either returned the old word. An upset in the old word made the scrub write the corrected old word back over the capture word.
     - a capture is complete only when its last write has landed, and scrubbing resumes and capture-valid is set only then
   * - messages
     - A pass is aborted and the sequencer at once sends a capture command, which reaches the controller before the FIFO reset does, while its replay engine is still reading.
     - the controller holds a capture command while its replay engine runs, and the sequencer sends no pass command after an abort until the replay FIFO reset has ended
   * - pipeline
     - A pass command reaches the controller in the cycle in which the write side of the replay FIFO first shows a reset of the corr_clk side. The command is held, cannot start during the reset, and starts in the cycle after the reset ends. Its first word is written into the FIFO at the end of the tenth cycle after the reset ends, while the corr_clk side runs no pass.
     - a held pass command is cleared while the write side of either replay FIFO is in reset
   * - pipeline
     - A scrub read is granted while a pass runs, and the pass is aborted before the read returns. A cancel that clears every read in flight, as the controller's does, removes the scrub read, so its entry waits for data that never come and the controller never returns to idle.
     - a cancel clears only the replay reads (for the scrub engine's build)
   * - pipeline
     - With the halt reaching the sides two cycles late, the write side of the replay FIFO shows a corr_clk reset for a single cycle. The word that left its side in that cycle is written into the FIFO in the next one, after the reset has ended, while the corr_clk side runs no pass.
     - the write side stays in reset for at least 2 cycles, which the in-reset handshake of ``async_fifo`` guarantees, and the model lets a reset end no earlier
   * - pipeline
     - A capture is stopped in the cycle after its word for address a reached the slot of SRAM A. The write of that word is granted in s + 1, and the scrub read of a, where the walk stood, is granted in s + 3, as soon as the slot enable is clear. The read samples a on the edge at which the write lands and returns the old word, which has one flipped bit, and the corrected old word is written back over the capture word.
     - a word that the stopped capture wrote may hold the old or the new capture word (see Stop)
   * - pipeline
     - A capture command is held while the replay engine runs after a replay FIFO reset, and its stop follows two cycles later. The stop acts in the cycle after the engine stops, in which the held capture begins, and the begin takes precedence. The capture runs on and completes, although the sequencer has stopped it.
     - a stop must not act in the cycle in which a held capture command begins, which the command link's spacing keeps (see Stop)
   * - pipeline
     - A capture command arrives two cycles after a stop. The stopped capture's last write, granted in s + 2, reaches the count of words written after the new capture has reloaded it, so the new capture completes before its own last word has been written.
     - a capture command must arrive more than two cycles after a stop (see Stop)

Directed tests
--------------

Each counterexample, and each fault case above, becomes a directed test. The scenario ``sram_directed`` of the top-level testbench runs the rows that need no SRAM scrubbing. The capture after a pass abort is run there after a host abort, because the control block refuses a capture while a search runs and one SPI frame takes 22 us, and the held write is reset by a PLL lock loss, which resets corr_clk as well, because a host reset cannot be timed to a few cycles.

The stop rows need a stop timed to the sram_clk cycle, and the scrub rows a capture, stop or reset timed against one scrub read, which commands sent over the command link cannot give. These rows, and ``sram_reset_held_write`` with both of its writes, are run by the testbench of ``sram_subsystem`` alone (``make stop-test``, see :doc:`verification`), which drives the command inputs, the sram_clk reset and the replay FIFOs' in-reset levels in chosen cycles. The table after the rows gives where each row runs and its result on the RTL of this revision.

.. list-table::
   :header-rows: 1

   * - Test
     - Stimulus
     - Expected outcome
   * - ``sram_replay_abort_in_flight``
     - Abort a pass (pass time limit, host abort or a corr_clk reset alone) while replay reads are granted every cycle, so that a read is granted in the first cycle in which the write side of the replay FIFO is in reset, and start the next pass as soon as the replay FIFO reset ends.
     - No word of the aborted pass enters the FIFO. The next pass delivers every word from address 0 in order, and the FIFO never overflows.
   * - ``sram_replay_credit_pass_end``
     - Stall the corr_clk side of the replay FIFO so that the last two words of a pass are still in the FIFO after the replay engine has gone idle, then release it and start the next pass.
     - The write-side level falls by one for each word taken. The next pass fills the FIFO past ``CREDIT_LEVEL``, to at most 510 words, and never overflows it. How many of the reads that the last level at ``CREDIT_LEVEL`` allows are granted depends on the phase of the reader's last take against the requests of every other cycle and on scrub reads, so a stalled FIFO ends between 505 and 510 words.
   * - ``sram_scrub_after_capture_end``
     - Plant a single-bit error in the old word at the last capture address, write the last capture words at the full capture FIFO rate, and arrange for the scrub address to be the last capture address when the capture ends.
     - The first scrub read is granted no earlier than cycle c + 11 for a last capture write granted in cycle c, and it reads word 0. The array holds the capture, and a replay returns it.
   * - ``sram_capture_after_pass_abort``
     - Abort a pass by a corr_clk reset alone and send the capture command in the next ctrl_clk cycle.
     - The capture begins no earlier than the cycle after the write side of the replay FIFO shows the reset, and no replay read is granted after it begins. The capture completes with every word in place.
   * - ``sram_scrub_vs_capture_start``
     - Plant a single-bit error in word a and start a capture while the scrub read of a is in flight, so that the capture write to a is granted between the scrub read and its write-back.
     - The scrub write-back to a is dropped. Address a holds the capture word, and a replay returns it.
   * - ``sram_replay_credit_limit``
     - Run a pass with the corr_clk side taking no words for longer than the read latency, then resume.
     - Words in the FIFO plus replay reads in flight never exceed 510. The pass completes in address order.
   * - ``sram_reset_held_write``
     - Assert the sram_clk reset in each of the 4 cycles that a capture write and a scrub write-back spend between grant and landing, and send a capture command in the first cycle after the reset ends.
     - The held write lands with its own address and data 4 cycles after its grant, no read in flight returns data, and the aborted capture leaves capture-valid cleared. The new capture's first write is granted as soon as its first word reaches the slot.
   * - ``sram_pass_command_in_fifo_reset``
     - Reset the corr_clk domain alone so that the write side of the replay FIFO enters reset in the cycle in which a pass command reaches the SRAM controllers, and let the reset end.
     - The pass command is dropped. No replay read is granted, and the replay FIFO stays empty after its reset ends.
   * - ``sram_scrub_read_cancel``
     - Abort a pass by a corr_clk reset alone while a scrub read is in flight.
     - The scrub read returns its data to the scrub engine and not to the replay FIFO, and the engine goes on to the next address or requests its write-back.
   * - ``sram_stop_scrub_landing``
     - After a complete capture, plant a single-bit error in word a, start a capture with the walk at a, and stop it so that the capture write to a is granted in s + 1, then in another run in s + 2.
     - The scrub read of a is granted two cycles after that write. Word a holds the capture word or the corrected old word, capture-valid stays clear, and the next complete capture holds every word.
   * - ``sram_stop_pass``
     - Stop a pass while replay reads are granted every other cycle, then reset the sram_clk and corr_clk domains as a pass abort does.
     - No replay read is granted after s + 1, only the word that left a side in s enters the FIFO, and the next pass delivers every word in order.
   * - ``sram_stop_held_capture``
     - Hold a capture command behind a running replay engine and let a stop act in the first cycle after the engine stops.
     - The capture begins, because the begin takes precedence, and runs until the next capture command restarts it. No scrub read is granted meanwhile.
   * - ``sram_capture_after_stop``
     - Stop a capture in the cycle after a word reaches its slot, and send the next capture command three cycles after the stop.
     - The new capture counts only its own words and completes with every word in place.

.. list-table::
   :header-rows: 1

   * - Test
     - Run by
     - Result
   * - ``sram_replay_abort_in_flight``, ``sram_replay_credit_pass_end``, ``sram_replay_credit_limit``, ``sram_pass_command_in_fifo_reset``, ``sram_capture_after_pass_abort``
     - ``sram_directed``
     - that of ``sram_directed``
   * - ``sram_reset_held_write``
     - ``sram_directed`` (capture write, lock-loss reset) and ``make stop-test`` (capture write and scrub write-back, reset in each of the 4 cycles)
     - passes in ``make stop-test``, where no read is in flight at the reset, so the discarding of reads in flight is checked only by ``sram_scrub``
   * - ``sram_stop_scrub_landing``, ``sram_stop_pass``, ``sram_stop_held_capture``, ``sram_capture_after_stop``
     - ``make stop-test``
     - passes
   * - ``sram_scrub_after_capture_end``, ``sram_scrub_vs_capture_start``, ``sram_scrub_read_cancel``
     - ``make stop-test``
     - passes

In ``sram_stop_scrub_landing`` the scrub read of word a returns the capture word from an SRAM model that forwards its pending write, so nothing is written back, and the old word from a model that does not, whose corrected form is then written back over the capture word. Both runs are made for each of s + 1 and s + 2.
