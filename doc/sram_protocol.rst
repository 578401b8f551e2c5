SRAM controller arbitration
===========================

Each external SRAM has its own controller in sram_clk (120 MHz), and the two controllers are identical. Capture word n is written to SRAM A when n is even and to SRAM B when n is odd, at address n >> 1, so each controller sees its own capture stream in address order. A controller issues one request a cycle to a pipelined no-turnaround SRAM of 2M x 36 words. The requests come from three sources: capture writes from the capture FIFO, replay reads toward the replay FIFO, and the scrub engine's read-modify-write. Every word is stored with its SECDED (36,29) check bits.

Request pipeline
----------------

A request granted in cycle c is loaded into the I/O output registers and passes through the stages below. The SRAM clock is forwarded inverted, so read data are captured in the I/O input registers one cycle after the SRAM drives them.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Read
     - Write
   * - c
     - issue
     - arbiter grants the request
     - arbiter grants the request
   * - c + 1
     - I/O output register
     - SRAM samples the address at the end of the cycle
     - SRAM samples the address at the end of the cycle
   * - c + 2
     - SRAM pipeline
     -
     - address, data and enable held
   * - c + 3
     - SRAM pipeline
     - SRAM drives the data
     - write data driven, word written at the end of the cycle
   * - c + 4
     - I/O input register
     - data captured
     -
   * - c + 5
     - decode
     - SECDED decode, correction and single-error flag
     -

The pipeline model takes these latencies as parameters.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Cycles
     - Meaning
   * - ``OUTPUT_REGISTER``
     - 1
     - issue to the address at the pins
   * - ``READ_LATENCY``
     - 2
     - address sampled to read data at the pins
   * - ``INPUT_REGISTER``
     - 1
     - read data at the pins to the input register
   * - ``DECODE``
     - 1
     - input register to decoded data
   * - ``WRITE_DELAY``
     - 2
     - address sampled to write data (late write)

A read therefore has its decoded data 5 cycles after issue, and a write reaches the array 3 cycles after issue. Both kinds complete in issue order. The SRAM's own forwarding of a pending late write to a read of the same address is not relied on. A read issued one or two cycles after a write to its address is taken to return the old word, and the model also counts a read sampled on the edge at which a write lands as seeing the old word. No read-after-write bypass is built, because no functional read can follow a capture write that closely (see Capture start and completion), and a replay read that follows a scrub write-back to the same address decodes to the same value either way.

Replay words are checked at the decode stage, which counts their errors, and enter the replay FIFO with their check bits. They are corrected after the FIFO. The decoded result of a scrub read goes to the scrub engine.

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
     - a capture is running and the capture FIFO holds a word
   * - 2
     - replay read
     - a pass is running, addresses remain, and the replay FIFO has room for the read (see Replay credits)
   * - 3
     - scrub write-back
     - the scrub entry holds a corrected word and its written-since flag is clear
   * - 3
     - scrub read
     - the scrub entry is empty and no capture is running or completing

Capture writes and replay reads never compete, because the sequencer never runs a capture and a pass together. The priority order decides between a capture write and a pending scrub write-back, and between a replay read and the scrub. Capture words may arrive in bursts, and a burst wins every cycle until the capture FIFO is empty.

Replay credits
--------------

The controller issues a replay read only when the words in the replay FIFO, as seen by its write side, plus the replay reads in flight are fewer than the FIFO depth. The write side's count rises when a word is pushed and falls when the read pointer crossing from corr_clk shows a word taken, so a late pointer only holds reads back. These counters belong to the FIFO's write side and are cleared only with the FIFO's reset. The replay engine returning to idle at the end of its reads leaves them alone, because the last words of the pass may still wait in the FIFO.

Scrub read-modify-write
-----------------------

The scrub engine walks the addresses in order with one read-modify-write at a time. Its entry holds the address read, a written-since flag and the corrected word. The flag is cleared when the scrub read is issued and is set by every capture write issued to the same address while the entry is in use. When the read's decoded data show no error, the engine moves to the next address. When a single-bit error was corrected, the corrected word is requested as a normal write at the lowest priority.

A set written-since flag drops the write-back, and the engine moves to the next address. This keeps a scrub write-back from overtaking a capture write. A capture write issued after the write-back has been granted lands after it in issue order, so the capture word stays in the array.

Capture start and completion
----------------------------

No scrub read is issued while a capture is running or completing. A capture may start while a scrub read-modify-write is in flight, and that entry carries on. Its write-back is still requested at the lowest priority, and any capture write to its address drops it.

A capture is complete when its last write has landed in the array, 3 cycles after that write's issue. Only then does the controller report the capture done to the sequencer, which sets capture-valid, and only then is scrubbing resumed. Counting the capture complete at the last issue lets a scrub read of a just-written address return the old word, and a corrected old word would then be written back over the capture.

The controller takes a capture or pass command only while it has no capture running and its replay engine is idle. It holds a command while the replay engine waits for its last reads. A capture command during a pass, or a pass command during a capture, is an error that the sequencer never causes.

Pass abort and replay FIFO reset
--------------------------------

A pass is ended early by resetting the replay FIFO, which is one reset unit with its corr_clk side. When the controller sees the FIFO reset, it stops the replay engine, clears the credit counters and marks every replay read in flight as dead. Dead reads still complete in the SRAM pipeline and are discarded after decode, so no word of the aborted pass can reach the FIFO after its reset ends. The FIFO's write side accepts nothing while it is in reset.

After a pass abort the sequencer sends no command to the controller until the replay FIFO reset has ended, which needs the controller to have seen it. The abort and a following command then reach the controller in order. A capture may start as soon as that reset has ended, with dead replay reads and a scrub read-modify-write still in flight.

sram_clk reset
--------------

A reset of the sram_clk domain discards every read in flight. A write that has been issued keeps its address, data and enable in the I/O registers and completes in the array. The controller leaves reset only after that write has landed, and it accepts no request or command before then. The reset aborts a capture in progress, which clears capture-valid, and it resets the replay FIFO with its corr_clk side, which aborts the pass. The scrub entry is emptied, so no write-back is issued after the reset.

Apart from the held write completing, the array keeps its contents through the reset, so a complete capture stays valid. The models let a pass follow a reset that arrived outside a capture and check its data.

Model checking
--------------

The arbitration is checked with two Murphi models. ``make model`` runs both through ``model/murphi/run.sh``, which generates each verifier with rumur, compiles it and fails on any error, deadlock, unreached cover point or run longer than 5 minutes. ``sram_messages.m`` models the sequencer, the controller's engines, the arbiter, the SRAM as an in-order queue of requests, the replay FIFO and its credit return, and the corr_clk reader, each acting at its own pace. A command, status or data message that arrives in a state that does not expect it is an explicit error. ``sram_pipeline.m`` steps the controller one sram_clk cycle at a time through the stages above, with the scrub entry and the credit counters, and chooses the capture FIFO's output, the corr_clk reader and the scrub pacing afresh each cycle.

Both models check the same properties:

.. list-table::
   :header-rows: 1

   * - Property
     - Check
   * - data
     - every replay word equals the last capture word written to its address, after correction
   * - order
     - replay words leave the FIFO in address order, with none lost or repeated
   * - capture
     - while capture-valid is set, every array word holds the capture stream
   * - scrub
     - a scrub write-back lands only on the word that it read
   * - flow
     - the replay FIFO never overflows and the credit counters stay in range
   * - deadlock
     - from every reachable state the controller can return to idle (rumur liveness), and no state is without a successor

Named cover points (for example a capture starting with a scrub read-modify-write in flight, a dropped write-back, a full replay FIFO, a dead replay read discarded and a reset holding a started write) must each be reached, so a run that never reaches one of these cases fails.

The sizes are the smallest at which the requests collide. There are 3 addresses, the fewest at which three replay reads can be outstanding against a FIFO of depth 2. Capture data are tags of 3 capture generations times 3 addresses, so a stale or misplaced word differs from the expected one. A run may include one sram_clk reset and one pass abort at any point, and any number of single-bit upsets in the array while no other word is corrupt. The message model allows at most 3 SRAM requests in flight.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Check time
   * - ``sram_messages``
     - 411,033
     - 1,619,784
     - 7 s
   * - ``sram_pipeline``
     - 223,503
     - 2,136,999
     - 13 s

The check times are for two threads and include the liveness proof. Generating and compiling each model takes about 7 s more. Both models also pass with two resets and two aborts in a run (and 4 requests in flight in the message model), and the pipeline model also passes with 4 addresses. Those runs take 34 s to 65 s and are not part of ``make model``.

The models leave out the following:

- the second controller and the merge of the two replay FIFOs in corr_clk
- double-bit errors, and upsets in registers, in the pipeline and in FIFO contents
- capture FIFO overflow, front-end clock loss and the capture word rate (any pattern of capture words is allowed, including one every cycle)
- the clock-crossing delays (the pipeline model returns a credit one cycle after the word is taken and sees commands at once, while the message model allows any delay)
- the scrub pacing (a scrub read may be requested in any cycle) and the real replay FIFO depth
- the triplicated copies of the control logic, which are modelled as one

Each model was also run once with a fault placed in a copy. With the written-since flag never set, both models report a scrub write-back overwriting newer capture data. With the credit check leaving out the reads in flight, both report a replay FIFO overflow. With the credit return removed from the message model, the liveness check reports a pass that can never finish.

Counterexamples
---------------

The counterexamples below were found while the models were built, and each decided a rule stated above.

.. list-table::
   :header-rows: 1

   * - Model
     - Failing case
     - Decision
   * - pipeline
     - A pass issues replay reads of addresses 0 and 1 and is aborted while both are in flight. The FIFO reset clears the count of reads in flight, and the read of address 0 then reaches decode, so the count underflows. Had the FIFO reset ended first, the stale word would have entered the next pass.
     - replay reads in flight are marked dead on a FIFO reset and discarded after decode
   * - pipeline
     - The credit counters were cleared when the replay engine went idle after its last read returned, with two words still in the FIFO. The corr_clk side then took a word, and the returned credit took the count below zero.
     - credit counters belong to the FIFO's write side and are cleared only with the FIFO
   * - pipeline
     - The capture was counted complete at its last issue. Capture writes to addresses 0, 1 and 2 were issued in cycles c to c + 2, and a scrub read issued in c + 3 sampled the array at the end of c + 4. The write to address 1 lands on that edge and the write to address 2 one edge later, so a scrub read of either returned the old word. An upset in the old word made the scrub write the corrected old word back over the capture word.
     - a capture is complete only when its last write has landed, and scrubbing resumes and capture-valid is set only then
   * - messages
     - A pass is aborted and the sequencer at once sends a capture command, which reaches the controller before the FIFO reset does, while its replay engine is still reading.
     - the sequencer sends no command after an abort until the replay FIFO reset has ended

Directed tests
--------------

Each counterexample, and each fault case above, is a directed test for the top-level testbench.

.. list-table::
   :header-rows: 1

   * - Test
     - Stimulus
     - Expected outcome
   * - ``sram_replay_abort_in_flight``
     - Abort a pass (pass time limit or host abort) within 4 cycles of a replay read issue, so that two replay reads are in flight, and start the next pass as soon as the replay FIFO reset ends.
     - No word of the aborted pass enters the FIFO. The next pass delivers every word from address 0 in order, and the FIFO never overflows.
   * - ``sram_replay_credit_pass_end``
     - Stall the corr_clk side of the replay FIFO so that the last two words of a pass are still in the FIFO after the last replay read has returned, then release it and start the next pass.
     - One credit returns for each word taken. The next pass fills the FIFO to its depth and never overflows it.
   * - ``sram_scrub_after_capture_end``
     - Plant a single-bit error in the old word at the last capture address, write the last three capture words in consecutive cycles, and arrange for the scrub address to be the last capture address when the capture ends.
     - The first scrub read is issued no earlier than the cycle after the last capture write lands (3 cycles after its issue). The array holds the capture, and a replay returns it.
   * - ``sram_capture_after_pass_abort``
     - Abort a pass and send the capture command in the next ctrl_clk cycle.
     - The controller takes the capture command only after the replay FIFO reset has ended, and no replay read is issued after the first capture write. The capture completes with every word in place.
   * - ``sram_scrub_vs_capture_start``
     - Plant a single-bit error in word a and start a capture while the scrub read of a is in flight, so that the capture write to a is issued between the scrub read and its write-back.
     - The scrub write-back to a is dropped. Address a holds the capture word, and a replay returns it.
   * - ``sram_replay_credit_limit``
     - Run a pass with the corr_clk side taking no words for longer than the read latency, then resume.
     - Words in the FIFO plus replay reads in flight never exceed the FIFO depth. The pass completes in address order.
   * - ``sram_reset_held_write``
     - Assert the sram_clk reset in each of the 3 cycles that a capture write and a scrub write-back spend between issue and landing, and send a capture command in the first cycle after the reset ends.
     - The held write lands with its own address and data, no read in flight returns data, and the aborted capture leaves capture-valid cleared. The new capture's first write is issued as soon as the controller accepts the command.
