`timescale 1ns/1ps
module atpg_tb;

  localparam int INPUTS = 35;
  localparam int OUTPUTS = 22;
  localparam real PERIOD = 40.0;
  localparam real CLOCK_FALL = 20.0;
  localparam real DRIVE = 20.0;
  localparam real STROBE = 30.0;

  localparam int PULSE = 0;
  localparam int ENABLE = 1;
  localparam int STATIC = 2;
  localparam int DATA = 3;

  // TESTER PINS
  // fe_cell_re in 9:0, fe_cell_im in 19:10, the single pins above them
  logic [INPUTS-1:0] pins = '0;
  wire [OUTPUTS-1:0] outputs;

  crake_mer dut (
    .fe_cell_re(pins[9:0]),
    .fe_cell_im(pins[19:10]),
    .fe_clk(pins[20]),
    .fe_valid(pins[21]),
    .fe_symbol(pins[22]),
    .fe_frame(pins[23]),
    .fe_hold(outputs[21]),
    .fe_res_data(outputs[20:5]),
    .fe_res_valid(outputs[4]),
    .fe_res_last(outputs[3]),
    .core_clk(pins[24]),
    .rst_n(pins[25]),
    .irq(outputs[2]),
    .ring_clk(pins[26]),
    .ring_sdi(pins[27]),
    .ring_sdo(outputs[1]),
    .ring_load(pins[28]),
    .tap_tck(pins[29]),
    .tap_tms(pins[30]),
    .tap_tdi(pins[31]),
    .tap_tdo(outputs[0]),
    .tap_trst_n(pins[32]),
    .test_mode(pins[33]),
    .scan_en(pins[34])
  );

  function automatic string input_name(input int i);
    string singles [15] = '{"fe_clk", "fe_valid", "fe_symbol", "fe_frame", "core_clk", "rst_n", "ring_clk", "ring_sdi",
                            "ring_load", "tap_tck", "tap_tms", "tap_tdi", "tap_trst_n", "test_mode", "scan_en"};

    if (i < 10) return $sformatf("fe_cell_re[%0d]", i);
    if (i < 20) return $sformatf("fe_cell_im[%0d]", i - 10);
    return singles[i - 20];
  endfunction

  function automatic string output_name(input int i);
    if (i == 21) return "fe_hold";
    if (i >= 5) return $sformatf("fe_res_data[%0d]", i - 5);
    case (i)
      4: return "fe_res_valid";
      3: return "fe_res_last";
      2: return "irq";
      1: return "ring_sdo";
      default: return "tap_tdo";
    endcase
  endfunction

  initial begin
    string path;

    if ($value$plusargs("sdf=%s", path)) begin
      $sdf_annotate(path, dut);
    end
  end

  // FAULT SELECT
  // The fault-injected netlist switches on the fault with this number
`ifdef ATPG_FAULTS
  int fault = -1;

  initial begin
    void'($value$plusargs("fault=%d", fault));
    dut.atpg_fault_select = fault;
  end
`endif

  function automatic void stop(input string message);
    $display("ATPG FAIL %s", message);
    $fatal(1);
  endfunction

  // MACRO FILL
  // Before each capture every macro's array and read data take the fill, so
  // that no pattern depends on what an earlier one left in a macro
  string fill = "x";
  int fill_code = 0;
  int fill_seed = 1;

  function automatic logic [63:0] fill_word();
    case (fill_code)
      0: return 'x;
      1: return '0;
      2: return '1;
      default: return {32'($random(fill_seed)), 32'($random(fill_seed))};
    endcase
  endfunction

  `include "atpg_fill.svh"

  // VECTOR FILE
  int file;
  int input_pin [INPUTS];
  int input_timing [INPUTS];
  int output_pin [OUTPUTS];
  int total_cycles;
  int block_count = 0;
  string block_kind [];
  string block_name [];
  int block_first [];
  int block_length [];
  int block_last_owned [];
  int block_offset [];
  int block_number [];
  bit block_failed [];

  task automatic read_header(input string path);
    string line;
    string word;
    string name;
    string timing;
    int inputs_seen;
    int outputs_seen;
    int blocks_seen;
    int period;
    int fall;
    int drive;
    int strobe;
    bit input_used [INPUTS];
    bit output_used [OUTPUTS];

    file = $fopen(path, "r");
    if (file == 0) begin
      stop($sformatf("cannot read %s", path));
    end
    void'($fgets(line, file));
    if (line != "crake-atpg-vectors 1\n") begin
      stop($sformatf("%s is not a vector file", path));
    end
    inputs_seen = 0;
    outputs_seen = 0;
    blocks_seen = 0;
    while (blocks_seen < block_count || block_count == 0) begin
      if (!$fgets(line, file)) begin
        stop($sformatf("%s ends inside its header", path));
      end
      void'($sscanf(line, "%s", word));
      if (word == "timing") begin
        if ($sscanf(line, "timing %d %d %d %d", period, fall, drive, strobe) != 4 || period != int'(PERIOD)
            || fall != int'(CLOCK_FALL) || drive != int'(DRIVE) || strobe != int'(STROBE)) begin
          stop($sformatf("the vector file's timing %0s is not the bench's", line));
        end
      end else if (word == "input") begin
        int pin;

        void'($sscanf(line, "input %s %s", name, timing));
        pin = -1;
        for (int i = 0; i < INPUTS; i++) begin
          if (input_name(i) == name) pin = i;
        end
        if (pin < 0 || input_used[pin] || inputs_seen >= INPUTS) begin
          stop($sformatf("input %s is not a free pin of the chip", name));
        end
        input_used[pin] = 1'b1;
        input_pin[inputs_seen] = pin;
        if (timing == "pulse") begin
          input_timing[inputs_seen] = PULSE;
        end else if (timing == "enable") begin
          input_timing[inputs_seen] = ENABLE;
        end else if (timing == "static") begin
          input_timing[inputs_seen] = STATIC;
        end else if (timing == "data") begin
          input_timing[inputs_seen] = DATA;
        end else begin
          stop($sformatf("input %s has an unknown timing %s", name, timing));
        end
        inputs_seen++;
      end else if (word == "output") begin
        int pin;

        void'($sscanf(line, "output %s", name));
        pin = -1;
        for (int i = 0; i < OUTPUTS; i++) begin
          if (output_name(i) == name) pin = i;
        end
        if (pin < 0 || output_used[pin] || outputs_seen >= OUTPUTS) begin
          stop($sformatf("output %s is not a free pin of the chip", name));
        end
        output_used[pin] = 1'b1;
        output_pin[outputs_seen] = pin;
        outputs_seen++;
      end else if (word == "cycles") begin
        void'($sscanf(line, "cycles %d", total_cycles));
      end else if (word == "blocks") begin
        void'($sscanf(line, "blocks %d", block_count));
        block_kind = new[block_count];
        block_name = new[block_count];
        block_first = new[block_count];
        block_length = new[block_count];
        block_last_owned = new[block_count];
        block_offset = new[block_count];
        block_number = new[block_count];
        block_failed = new[block_count];
      end else if (word == "block") begin
        int number;
        int value [5];
        string kind;

        // Icarus cannot scan into a dynamic array element
        if ($sscanf(line, "block %d %s %s %d %d %d %d", number, kind, name, value[0], value[1], value[2], value[3]) != 7
            || number != blocks_seen) begin
          stop($sformatf("unreadable block line %s", line));
        end
        value[4] = -1;
        void'($sscanf(name, "%d", value[4]));
        block_kind[number] = kind;
        block_name[number] = name;
        block_first[number] = value[0];
        block_length[number] = value[1];
        block_last_owned[number] = value[2];
        block_offset[number] = value[3];
        block_number[number] = value[4];
        blocks_seen++;
      end else begin
        stop($sformatf("unknown header line %s", line));
      end
    end
    if (inputs_seen != INPUTS || outputs_seen != OUTPUTS) begin
      stop($sformatf("the vector file drives %0d inputs and strobes %0d outputs, the chip has %0d and %0d", inputs_seen,
                     outputs_seen, INPUTS, OUTPUTS));
    end
  endtask

  // SELECTION
  // The setup blocks set the static pins and always run. A block's own
  // strobes may reach into the next block, whose load overlaps its unload.
  bit selected [];
  string selection;

  int patterns [$];

  task automatic select_blocks();
    int first;
    int last;
    int chaintest;
    int named;

    selected = new[block_count];
    for (int b = 0; b < block_count; b++) begin
      if (block_kind[b] == "pattern") patterns.push_back(b);
    end
    named = 0;
    first = 0;
    last = -1;
    if ($value$plusargs("first=%d", first)) named++;
    if ($value$plusargs("last=%d", last)) named++;
    chaintest = (named == 0) ? 1 : 0;
    if ($value$plusargs("chaintest=%d", chaintest) && named == 0) begin
      first = 1;
      last = 0;
    end else if (named == 0) begin
      first = 0;
      last = patterns.size() - 1;
    end else begin
      // Pattern names, or counted back from the end when negative
      first = (first < 0) ? patterns.size() + first : pattern_index(first);
      last = (last < 0) ? patterns.size() + last : pattern_index(last);
    end
    selection = "";
    for (int b = 0; b < block_count; b++) begin
      if (block_kind[b] == "setup") selected[b] = 1'b1;
      if (block_kind[b] == "chaintest" && chaintest != 0) begin
        selected[b] = 1'b1;
        selection = "chain test";
      end
    end
    for (int i = first; i <= last && i < patterns.size(); i++) begin
      if (i >= 0) selected[patterns[i]] = 1'b1;
    end
    if (first <= last && first < patterns.size()) begin
      if (selection != "") selection = {selection, ", "};
      selection = $sformatf("%spatterns %s to %s", selection, block_name[patterns[first]],
                            block_name[patterns[last < patterns.size() ? last : patterns.size() - 1]]);
    end
    if (selection == "") begin
      stop("no block selected");
    end
  endtask

  function automatic int pattern_index(input int name);
    for (int i = 0; i < patterns.size(); i++) begin
      if (block_number[patterns[i]] == name) return i;
    end
    stop($sformatf("pattern %0d is not in the vector file", name));
    return 0;
  endfunction

  // CYCLES
  int misses = 0;
  int compared = 0;
  int masked = 0;
  int cycles_run = 0;
  int reset_cycles = 0;
  int report = 20;
  int failing_blocks = 0;

  task automatic run_cycle(input int cycle, input string kind, input int owner, input string drive,
                           input string strobes, input string label);
    if (drive.len() != INPUTS || strobes.len() != OUTPUTS) begin
      stop($sformatf("cycle %0d has %0d drive and %0d strobe characters", cycle, drive.len(), strobes.len()));
    end
    if (kind == "disable") begin
      fill_macros();
    end
    if (kind == "reset") begin
      reset_cycles++;
    end

    // 0 ns: scan enable, static pins, clock rise
    for (int j = 0; j < INPUTS; j++) begin
      if (input_timing[j] == PULSE) begin
        pins[input_pin[j]] = (drive[j] == "P");
      end else if (input_timing[j] != DATA) begin
        pins[input_pin[j]] = (drive[j] == "1");
      end
    end
    #(CLOCK_FALL);

    // 20 ns: clock fall and the other inputs
    for (int j = 0; j < INPUTS; j++) begin
      if (input_timing[j] == PULSE) begin
        pins[input_pin[j]] = 1'b0;
      end else if (input_timing[j] == DATA) begin
        pins[input_pin[j]] = (drive[j] == "1");
      end
    end
    #(STROBE - CLOCK_FALL);

    // 30 ns: strobe
    if (owner >= 0 && owner < block_count && selected[owner]) begin
      for (int j = 0; j < OUTPUTS; j++) begin
        logic seen;
        logic wanted;

        if (strobes[j] == "X") begin
          masked++;
          continue;
        end
        wanted = (strobes[j] == "1");
        seen = outputs[output_pin[j]];
        compared++;
        if (seen !== wanted) begin
          misses++;
          failing_blocks += block_failed[owner] ? 0 : 1;
          block_failed[owner] = 1'b1;
          if (misses <= report) begin
            $display("miss pattern %s cycle %0d (global %0d, %s %s) %s expected %s got %b", block_name[owner],
                     cycle - block_first[owner], cycle, kind, label, output_name(output_pin[j]), strobes[j], seen);
          end
        end
      end
    end
    #(PERIOD - STROBE);
    cycles_run++;
  endtask

  task automatic run_range(input int first, input int last);
    string line;
    string kind;
    string drive;
    string strobes;
    string label;
    int owner;
    int block;

    block = -1;
    for (int b = 0; b < block_count; b++) begin
      if (block_first[b] == first) block = b;
    end
    if (block < 0 || $fseek(file, block_offset[block], 0) != 0) begin
      stop($sformatf("cannot find cycle %0d in the vector file", first));
    end
    for (int cycle = first; cycle <= last; cycle++) begin
      if (!$fgets(line, file) || $sscanf(line, "v %s %d %s %s %s", kind, owner, drive, strobes, label) != 5) begin
        stop($sformatf("unreadable cycle %0d: %s", cycle, line));
      end
      run_cycle(cycle, kind, owner, drive, strobes, label);
    end
  endtask

  // RUN
  initial begin
    string path;
    int range_first;
    int range_last;

    if (!$value$plusargs("vectors=%s", path)) begin
      stop("no +vectors=FILE");
    end
    void'($value$plusargs("fill=%s", fill));
    void'($value$plusargs("seed=%d", fill_seed));
    void'($value$plusargs("report=%d", report));
    if (fill == "x") begin
      fill_code = 0;
    end else if (fill == "zero") begin
      fill_code = 1;
    end else if (fill == "one") begin
      fill_code = 2;
    end else if (fill == "random") begin
      fill_code = 3;
    end else begin
      stop($sformatf("unknown fill %s", fill));
    end
    read_header(path);
    select_blocks();

    range_first = -1;
    range_last = -1;
    for (int b = 0; b < block_count; b++) begin
      int start;
      int finish;

      if (!selected[b]) continue;
      start = block_first[b];
      finish = block_first[b] + block_length[b] - 1;
      finish = (block_last_owned[b] > finish) ? block_last_owned[b] : finish;
      if (range_first >= 0 && start > range_last + 1) begin
        run_range(range_first, range_last);
        range_first = -1;
      end
      if (range_first < 0) range_first = start;
      range_last = (finish > range_last) ? finish : range_last;
    end
    run_range(range_first, range_last);

    // REPORT
    $display("%s: %0d of %0d cycles, %0d in reset captures, %0d strobes compared, %0d masked, macros filled with %s",
             selection, cycles_run, total_cycles, reset_cycles, compared, masked, fill);
    if (misses != 0) begin
      $display("ATPG FAIL %0d misses in %0d patterns", misses, failing_blocks);
      $fatal(1);
    end
    if (compared == 0) begin
      stop("no strobe compared");
    end
    $display("ATPG PASS");
    $finish;
  end

endmodule
