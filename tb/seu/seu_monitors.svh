  // single-upset campaign: flips through VPI, and the decodes of flipped RAM words counted at the ports

  import "DPI-C" function int seu_open(input string name);
  import "DPI-C" function int seu_bits(input int id);
  import "DPI-C" function int seu_read(input int id, input int bit_index);
  import "DPI-C" function int seu_flip(input int id, input int bit_index);

`ifdef SEU_DATAPATH
`include "datapath_flips.svh"
`endif

  typedef struct {
    realtime at;
    int      id;
    int      word;
    int      bit_index;
    int      width;
    bit      code;
  } ram_flip_t;

  ram_flip_t sram_flips [2][$];
  ram_flip_t corr_flips [$];
  ram_flip_t other_flips [$];
  bit        code_flipped [int];
  bit        map_flipped [int];
  int        sram_corrections [2] = '{0, 0};
  int        code_corrections = 0;
  int        map_corrections = 0;
  int        ram_flips_applied = 0;
  int        target_ids [string];
  int        seu_capture_words = 0;

  function automatic void apply_ram_flip(ram_flip_t flip);
    void'(seu_flip(flip.id, flip.word * flip.width + flip.bit_index));
    ram_flips_applied++;
  endfunction

  // sram words are flipped and counted at the clock before the model reads them
  for (genvar side = 0; side < 2; side++) begin : sram_watch
    always @(negedge (side == 0 ? sram_a_clk : sram_b_clk)) begin
      logic [20:0] address;
      bit reading;
      while (sram_flips[side].size() > 0 && sram_flips[side][0].at <= $realtime) begin
        ram_flip_t flip;
        flip = sram_flips[side].pop_front();
        if (side == 0)
          sram_a.flip(flip.word, 36'd1 << flip.bit_index);
        else
          sram_b.flip(flip.word, 36'd1 << flip.bit_index);
        ram_flips_applied++;
      end
      if (side == 0) begin
        reading = sram_a.second_stage.valid && !sram_a.second_stage.write;
        address = sram_a.second_stage.address;
      end else begin
        reading = sram_b.second_stage.valid && !sram_b.second_stage.write;
        address = sram_b.second_stage.address;
      end
      if (reading && 2 * int'(address) + side < seu_capture_words) begin
        logic [35:0] stored;
        stored = side == 0 ? sram_a.memory[address] : sram_b.memory[address];
        if (stored != 36'(acq_model_capture_word(2 * int'(address) + side)))
          sram_corrections[side]++;
      end
    end
  end

  // code RAM and result map, both in corr_clk
  always @(negedge dut.corr_clk) begin
    int entry;
    while (corr_flips.size() > 0 && corr_flips[0].at <= $realtime) begin
      ram_flip_t flip;
      flip = corr_flips.pop_front();
      apply_ram_flip(flip);
      if (flip.code)
        code_flipped[flip.word] = 1;
      else
        map_flipped[flip.word] = 1;
    end

    if (dut.core.correlator.front.code_memory.write)
      code_flipped.delete(int'(dut.core.correlator.front.code_memory.address));
    if (dut.core.correlator.front.code_memory.scrub_write)
      code_flipped.delete(int'(dut.core.correlator.front.code_memory.scrub_address));
    if (dut.core.correlator.front.replica_source.request && !dut.core.correlator.front.code_memory.write &&
        code_flipped.exists(int'(dut.core.correlator.front.code_memory.address)))
      code_corrections++;
    if (dut.core.correlator.front.code_memory.scrub_read &&
        code_flipped.exists(int'(dut.core.correlator.front.code_memory.scrub_address)))
      code_corrections++;

    entry = int'(dut.core.correlator.back.results.port_entry);
    if (dut.core.correlator.back.results.port_write)
      map_flipped.delete(entry);
    else if (dut.core.correlator.back.results.port_read && map_flipped.exists(entry))
      map_corrections++;
    if (dut.core.correlator.back.results.scrub_write)
      map_flipped.delete(int'(dut.core.correlator.back.results.scrub_address));
    if (dut.core.correlator.back.results.scrub_read &&
        map_flipped.exists(int'(dut.core.correlator.back.results.scrub_address)))
      map_corrections++;
  end

  // fifo words carry their code through the fifo, so a flip there is counted where the word is decoded
  always @(negedge dut.sram_clk)
    while (other_flips.size() > 0 && other_flips[0].at <= $realtime)
      apply_ram_flip(other_flips.pop_front());

  event handshake_edge;

  always @(dut.core.fe_command_link.dst_seen or dut.core.fe_command_link.dst_acknowledge or
           dut.core.sram_command_link.link.dst_seen or dut.core.sram_command_link.link.dst_acknowledge or
           dut.core.corr_command_link.link.dst_seen or dut.core.corr_command_link.link.dst_acknowledge or
           dut.core.map_request_link.dst_seen or dut.core.map_request_link.dst_acknowledge)
    -> handshake_edge;

  always @(posedge pps)
    $display("seu: pps edge at %0.3f us", $realtime / MICROSECOND);
