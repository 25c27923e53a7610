// Run from the project root with +case=NAME (+casedir=PATH overrides tests/cases).
`timescale 1ns/1ps

module uta_tb;

  // Clocks and timing
  localparam real FABRIC_PERIOD_NS = 20.0;
  localparam real FABRIC_PHASE_NS = 3.1;
  localparam real INPUT_DELAY_NS = 1.0;
  localparam int  DRAIN_CYCLES = 2000;
  localparam int  WAIT_STATE_LIMIT = 64;
  localparam int  FABRIC_RESET_CYCLES = 8;
  localparam int  FABRIC_SYNC_STAGES = 2;

  real core_period_ns = 12.8;

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  // The fabric clock starts 3.1 ns late so that its edges never meet core edges
  // and walk through every phase of the 320 ns common period.
  initial begin
    #(FABRIC_PHASE_NS);
    forever begin
      fabric_clk = 1'b1;
      #(FABRIC_PERIOD_NS / 2.0);
      fabric_clk = 1'b0;
      #(FABRIC_PERIOD_NS / 2.0);
    end
  end

  // Design under test
  logic         core_rst_n = 1'b1;
  logic         fabric_rst_n = 1'b1;

  // Power-up: both resets fall just after time zero while test_mode bypasses the
  // reset synchronizers, so every asynchronous reset in the design sees an edge.
  // A two-state simulator starts the synchronizers at 0, which would otherwise
  // leave registers with a reset value of 1 at their initial 0.
  initial begin
    test_mode = 1'b1;
    #0.1;
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    #0.1;
    test_mode = 1'b0;
  end
  logic [127:0] ch0_data = '0;
  logic         ch0_valid = 1'b0;
  logic         ch0_burst = 1'b0;
  logic [1:0]   ch0_eh = '0;
  logic [127:0] ch1_data = '0;
  logic         ch1_valid = 1'b0;
  logic         ch1_burst = 1'b0;
  logic [1:0]   ch1_eh = '0;
  logic         gate_valid = 1'b0;
  logic [15:0]  gate_llid = '0;
  logic [31:0]  gate_start = '0;
  logic [15:0]  gate_length = '0;
  logic [31:0]  gate_time = '0;
  logic [31:0]  rec_data;
  logic         rec_valid;
  logic         rec_last;
  logic         rec_ready = 1'b0;
  logic         hsel = 1'b0;
  logic [11:0]  haddr = '0;
  logic [1:0]   htrans = 2'b00;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = 3'b010;
  logic [31:0]  hwdata = '0;
  logic         hready;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
  logic         irq;
  logic         scan_en = 1'b0;
  logic         test_mode;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  // Single slave on the bus, so the interconnect returns its own hreadyout.
  assign hready = hreadyout;

  uta dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .fabric_clk   (fabric_clk),
    .fabric_rst_n (fabric_rst_n),
    .ch0_data     (ch0_data),
    .ch0_valid    (ch0_valid),
    .ch0_burst    (ch0_burst),
    .ch0_eh       (ch0_eh),
    .ch1_data     (ch1_data),
    .ch1_valid    (ch1_valid),
    .ch1_burst    (ch1_burst),
    .ch1_eh       (ch1_eh),
    .gate_valid   (gate_valid),
    .gate_llid    (gate_llid),
    .gate_start   (gate_start),
    .gate_length  (gate_length),
    .gate_time    (gate_time),
    .rec_data     (rec_data),
    .rec_valid    (rec_valid),
    .rec_last     (rec_last),
    .rec_ready    (rec_ready),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hwdata       (hwdata),
    .hready       (hready),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .hrdata       (hrdata),
    .irq          (irq),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Result bookkeeping
  int    core_cycle = -1;
  int    error_count = 0;
  int    error_limit = 1;
  bit    verbose = 1'b0;
  bit    finishing = 1'b0;
  bit    stop_requested = 1'b0;
  bit    run_finished = 1'b0;
  string first_error = "";

  int records_expected = 0;
  int records_optional = 0;
  int records_received = 0;
  int records_skipped = 0;
  int ahb_operations = 0;
  int ahb_transfers = 0;
  int ahb_checks = 0;

  always @(posedge core_clk) core_cycle <= core_cycle + 1;

  task automatic report_error(input string message);
    if (run_finished)
      return;
    error_count++;
    if (error_count == 1)
      first_error = message;
    $display("ERROR at %0t, core cycle %0d: %s", $realtime, core_cycle, message);
    if (error_count >= error_limit)
      stop_requested = 1'b1;
  endtask

  // Ending from a separate process keeps report_error and finish_run from
  // calling each other, which Verilator's split output does not compile.
  initial begin
    wait (stop_requested);
    finish_run();
  end

  // Case files
  typedef struct packed {
    logic [31:0]  count;
    logic         rst_n;
    logic         ch0_valid;
    logic         ch0_burst;
    logic [1:0]   ch0_eh;
    logic [127:0] ch0_data;
    logic         ch1_valid;
    logic         ch1_burst;
    logic [1:0]   ch1_eh;
    logic [127:0] ch1_data;
    logic         gate_valid;
    logic [15:0]  gate_llid;
    logic [31:0]  gate_start;
    logic [15:0]  gate_length;
    logic [31:0]  gate_time;
    logic         rec_ready;
  } core_line_t;

  typedef enum logic [2:0] {
    OP_AT, OP_WRITE, OP_READ, OP_POLL, OP_FABRIC_RESET, OP_IRQ, OP_WRITE_CUT, OP_LIMIT
  } ahb_kind_t;

  typedef struct packed {
    ahb_kind_t   kind;
    logic [11:0] addr;
    logic [31:0] data;
    logic [31:0] mask;
    logic [31:0] count;
    logic [31:0] reset_cycles;
    logic        resp;
    logic [2:0]  size;
    logic [31:0] line;
  } ahb_op_t;

  typedef struct packed {
    logic [31:0] word0;
    logic [31:0] word1;
    logic        optional;
  } record_t;

  core_line_t core_lines[$];
  ahb_op_t    ahb_ops[$];
  record_t    expected[$];

  string case_name = "";
  string case_dir = "tests/cases";
  int    core_total_cycles = 0;

  function automatic bit is_content(input string text);
    return text.len() > 0 && text.getc(0) != "#";
  endfunction

  function automatic string strip(input string text);
    int last = text.len() - 1;
    while (last >= 0 && (text.getc(last) == "\n" || text.getc(last) == "\r" || text.getc(last) == " "))
      last--;
    return text.substr(0, last);
  endfunction

  function automatic bit has_word(input string text, input string word);
    for (int i = 0; i + word.len() <= text.len(); i++)
      if (text.substr(i, i + word.len() - 1) == word)
        return 1'b1;
    return 1'b0;
  endfunction

  // $sscanf returns -1 under Verilator when the text ends before the format does,
  // so lines with an optional field are counted first and scanned to match.
  function automatic int count_fields(input string text);
    int count = 0;
    for (int i = 0; i < text.len(); i++)
      if (text.getc(i) != " " && (i == 0 || text.getc(i - 1) == " "))
        count++;
    return count;
  endfunction

  task automatic open_case_file(input string name, output int file);
    string path = {case_dir, "/", case_name, "/", name};
    file = $fopen(path, "r");
    if (file == 0)
      report_error($sformatf("cannot open %s", path));
  endtask

  task automatic load_core(output bit ok);
    int file;
    int line = 0;
    string text;
    logic [31:0]  count, gate_time_value;
    logic         rst_n, valid0, burst0, valid1, burst1, grant_valid, ready;
    logic [1:0]   eh0, eh1;
    logic [127:0] data0, data1;
    logic [15:0]  llid, length;
    logic [31:0]  start;
    ok = 1'b0;
    open_case_file("core.txt", file);
    if (file == 0)
      return;
    while ($fgets(text, file) > 0) begin
      line++;
      text = strip(text);
      if (!is_content(text))
        continue;
      if ($sscanf(text, "%d %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
                  count, rst_n, valid0, burst0, eh0, data0, valid1, burst1, eh1, data1,
                  grant_valid, llid, start, length, gate_time_value, ready) != 16 || count == 0) begin
        report_error($sformatf("core.txt line %0d malformed: %s", line, text));
        $fclose(file);
        return;
      end
      core_lines.push_back('{count, rst_n, valid0, burst0, eh0, data0, valid1, burst1, eh1, data1,
                             grant_valid, llid, start, length, gate_time_value, ready});
      core_total_cycles += count;
    end
    $fclose(file);
    if (core_lines.size() == 0) begin
      report_error("core.txt holds no stimulus");
      return;
    end
    ok = 1'b1;
  endtask

  task automatic load_ahb(output bit ok);
    int file;
    int line = 0;
    int fields;
    int size;
    bit well_formed;
    string text;
    string rest;
    logic [11:0] addr;
    logic [31:0] data, mask, count, reset_cycles;
    logic        resp;
    ahb_kind_t   kind;
    ok = 1'b0;
    open_case_file("ahb.txt", file);
    if (file == 0)
      return;
    while ($fgets(text, file) > 0) begin
      line++;
      text = strip(text);
      if (!is_content(text))
        continue;
      addr = '0;
      data = '0;
      mask = '0;
      count = '0;
      reset_cycles = '0;
      resp = 1'b0;
      size = 2;
      fields = 0;
      well_formed = 1'b0;
      rest = text.substr(text.getc(1) == " " ? 2 : text.getc(2) == " " ? 3 : 4, text.len() - 1);
      if (text.substr(0, 2) == "AT ") begin
        kind = OP_AT;
        well_formed = $sscanf(rest, "%d", count) == 1;
      end else if (text.substr(0, 2) == "FR ") begin
        kind = OP_FABRIC_RESET;
        well_formed = $sscanf(rest, "%d", count) == 1;
      end else if (text.substr(0, 3) == "LIM ") begin
        kind = OP_LIMIT;
        well_formed = $sscanf(rest, "%d", count) == 1;
      end else if (text.substr(0, 3) == "IRQ ") begin
        kind = OP_IRQ;
        well_formed = $sscanf(rest, "%h", data) == 1;
      end else if (text.substr(0, 2) == "WF ") begin
        kind = OP_WRITE_CUT;
        well_formed = $sscanf(rest, "%h %h %d %d", addr, data, count, reset_cycles) == 4;
      end else if (text.substr(0, 1) == "W ") begin
        kind = OP_WRITE;
        fields = count_fields(rest);
        if (fields == 3)
          well_formed = $sscanf(rest, "%h %h %h", addr, data, resp) == 3;
        else if (fields == 4)
          well_formed = $sscanf(rest, "%h %h %h %d", addr, data, resp, size) == 4;
      end else if (text.substr(0, 1) == "R ") begin
        kind = OP_READ;
        fields = count_fields(rest);
        if (fields == 4)
          well_formed = $sscanf(rest, "%h %h %h %h", addr, data, mask, resp) == 4;
        else if (fields == 5)
          well_formed = $sscanf(rest, "%h %h %h %h %d", addr, data, mask, resp, size) == 5;
      end else if (text.substr(0, 1) == "P ") begin
        kind = OP_POLL;
        well_formed = $sscanf(rest, "%h %h %h %d", addr, data, mask, count) == 4;
      end
      if (!well_formed || size < 0 || size > 7) begin
        report_error($sformatf("ahb.txt line %0d malformed: %s", line, text));
        $fclose(file);
        return;
      end
      ahb_ops.push_back('{kind, addr, data, mask, count, reset_cycles, resp, size[2:0], line});
    end
    $fclose(file);
    ok = 1'b1;
  endtask

  task automatic load_records(output bit ok);
    int file;
    int line = 0;
    string text;
    logic [31:0] word0, word1;
    bit optional;
    ok = 1'b0;
    open_case_file("records.txt", file);
    if (file == 0)
      return;
    while ($fgets(text, file) > 0) begin
      line++;
      text = strip(text);
      if (!is_content(text))
        continue;
      if ($sscanf(text, "%h %h", word0, word1) != 2) begin
        report_error($sformatf("records.txt line %0d malformed: %s", line, text));
        $fclose(file);
        return;
      end
      optional = has_word(text, " OPT");
      expected.push_back('{word0, word1, optional});
      if (optional)
        records_optional++;
      else
        records_expected++;
    end
    $fclose(file);
    ok = 1'b1;
  endtask

  // Offered load
  function automatic logic [7:0] header_check(input logic [55:0] bits);
    logic [7:0] crc = '0;
    for (int i = 55; i >= 0; i--) begin
      logic feedback = crc[7] ^ bits[i];
      crc = {crc[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00);
    end
    return crc;
  endfunction

  function automatic longint eq_count(input logic [13:0] length);
    return 1 + (longint'(length) + 7) / 8;
  endfunction

  function automatic longint offered_eqs(input logic valid, input logic [1:0] eh, input logic [127:0] data);
    longint total = 0;
    for (int lane = 0; lane < 2; lane++) begin
      logic [63:0] header = data[lane*64 +: 64];
      if (!valid || !eh[lane])
        continue;
      if (header_check(header[55:0]) == header[63:56] && header[29:16] != 0 && header[15:9] == 0)
        total += eq_count(header[29:16]);
    end
    return total;
  endfunction

  longint eqs_offered = 0;
  longint eqs_recorded = 0;

  task automatic count_offered_load();
    foreach (core_lines[i])
      if (core_lines[i].rst_n)
        eqs_offered += core_lines[i].count *
                       (offered_eqs(core_lines[i].ch0_valid, core_lines[i].ch0_eh, core_lines[i].ch0_data) +
                        offered_eqs(core_lines[i].ch1_valid, core_lines[i].ch1_eh, core_lines[i].ch1_data));
  endtask

  // Core stimulus
  bit core_done = 1'b0;

  task automatic apply_core(input core_line_t entry, input logic [31:0] time_value);
    core_rst_n  = entry.rst_n;
    ch0_valid   = entry.ch0_valid;
    ch0_burst   = entry.ch0_burst;
    ch0_eh      = entry.ch0_eh;
    ch0_data    = entry.ch0_data;
    ch1_valid   = entry.ch1_valid;
    ch1_burst   = entry.ch1_burst;
    ch1_eh      = entry.ch1_eh;
    ch1_data    = entry.ch1_data;
    gate_valid  = entry.gate_valid;
    gate_llid   = entry.gate_llid;
    gate_start  = entry.gate_start;
    gate_length = entry.gate_length;
    gate_time   = time_value;
    rec_ready   = entry.rec_ready;
  endtask

  task automatic run_core();
    foreach (core_lines[i])
      for (int step = 0; step < core_lines[i].count; step++) begin
        @(posedge core_clk);
        #(INPUT_DELAY_NS);
        apply_core(core_lines[i], core_lines[i].gate_time + step);
      end
    core_done = 1'b1;

    // The GATE parser's time keeps running after the file ends.
    forever begin
      @(posedge core_clk);
      #(INPUT_DELAY_NS);
      gate_time = gate_time + 1;
    end
  endtask

  // Record stream
  // Words are sampled mid-cycle, where the outputs are settled and the
  // handshake equals the one taken at the next rising edge.
  logic        expect_last = 1'b0;
  logic [31:0] first_word;
  int          expected_index = 0;

  task automatic check_record(input logic [31:0] word0, input logic [31:0] word1);
    records_received++;
    eqs_recorded += eq_count(word1[24:11]);
    if (verbose)
      $display("record %0d at core cycle %0d: %08h %08h", records_received, core_cycle, word0, word1);
    while (expected_index < expected.size()) begin
      record_t entry = expected[expected_index];
      if (entry.word0 == word0 && entry.word1 == word1) begin
        expected_index++;
        return;
      end
      if (!entry.optional)
        break;
      expected_index++;
      records_skipped++;
    end
    if (expected_index >= expected.size()) begin
      report_error($sformatf("record %0d (%08h %08h) received after the last expected record",
                             records_received, word0, word1));
      return;
    end
    report_error($sformatf("record %0d mismatch: expected %08h %08h, received %08h %08h",
                           records_received, expected[expected_index].word0,
                           expected[expected_index].word1, word0, word1));
    expected_index++;
  endtask

  always @(negedge core_clk) begin
    if (!core_rst_n) begin
      // A record cut by the reset is lost, and the stream starts again at word 0.
      expect_last = 1'b0;
    end else if (rec_valid && rec_ready) begin
      if (rec_last !== expect_last)
        report_error($sformatf("rec_last is %b on word %0d of a record", rec_last, expect_last));
      else if (!rec_last)
        first_word = rec_data;
      else
        check_record(first_word, rec_data);
      expect_last = ~rec_last;
    end
  end

  // AHB-Lite master
  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;

  bit data_phase = 1'b0;
  int wait_limit = WAIT_STATE_LIMIT;

  task automatic fabric_step();
    @(posedge fabric_clk);
    #(INPUT_DELAY_NS);
  endtask

  // The slave leaves reset two fabric edges after the pin rises, through its
  // two-stage synchronizer. The next operation starts in the first cycle after
  // that release, because a transfer sampled earlier falls inside the reset.
  task automatic release_fabric_reset();
    fabric_rst_n = 1'b1;
    repeat (FABRIC_SYNC_STAGES) fabric_step();
  endtask

  // Call right after a fabric edge. The transfer completes at a later edge,
  // and the task returns right after it, ready for the next address phase.
  task automatic ahb_transfer(input string where, input logic write, input logic [11:0] addr,
                              input logic [2:0] size, input logic [31:0] write_data,
                              output logic [31:0] read_data, output logic resp, output bit ok);
    logic ready;
    logic first_error_cycle = 1'b0;
    int   wait_states = 0;

    ok = 1'b0;
    ahb_transfers++;

    hsel   = 1'b1;
    htrans = HTRANS_NONSEQ;
    haddr  = addr;
    hwrite = write;
    hsize  = size;
    fabric_step();

    htrans     = HTRANS_IDLE;
    hwrite     = 1'b0;
    hsize      = 3'b010;
    hwdata     = write ? write_data : 32'h0;
    data_phase = 1'b1;
    forever begin
      @(negedge fabric_clk);
      ready     = hreadyout;
      resp      = hresp;
      read_data = hrdata;
      fabric_step();
      if (first_error_cycle && !(ready && resp)) begin
        report_error($sformatf("ERROR response at %03h not held for its second cycle (hreadyout %b, hresp %b)",
                               addr, ready, resp));
        finish_run();
        return;
      end
      if (ready && resp && !first_error_cycle) begin
        report_error($sformatf("one-cycle ERROR response at %03h", addr));
        finish_run();
        return;
      end
      if (ready)
        break;
      first_error_cycle = resp;
      if (++wait_states > wait_limit) begin
        report_error($sformatf("%s: hreadyout low for %0d cycles at %03h (limit %0d)", where, wait_states, addr,
                               wait_limit));
        finish_run();
        return;
      end
    end
    data_phase = 1'b0;
    hwdata = 32'h0;
    ok = 1'b1;
    if (verbose)
      $display("ahb %s %03h size %0d: data %08h resp %0d, %0d wait states",
               write ? "write" : "read", addr, size, write ? write_data : read_data, resp, wait_states);
  endtask

  // A write whose data phase is cut by a fabric reset. The slave must still hold
  // hreadyout low when the reset asserts, or the reset would miss the handshake.
  task automatic ahb_write_cut(input logic [11:0] addr, input logic [31:0] write_data, input int wait_cycles,
                               input int reset_cycles, output bit ok);
    ok = 1'b0;
    ahb_transfers++;

    hsel   = 1'b1;
    htrans = HTRANS_NONSEQ;
    haddr  = addr;
    hwrite = 1'b1;
    hsize  = 3'b010;
    fabric_step();

    htrans     = HTRANS_IDLE;
    hwrite     = 1'b0;
    hwdata     = write_data;
    data_phase = 1'b1;
    repeat (wait_cycles) begin
      @(negedge fabric_clk);
      if (hreadyout) begin
        report_error($sformatf("write %03h ended before its fabric reset", addr));
        finish_run();
        return;
      end
      fabric_step();
    end

    fabric_rst_n = 1'b0;
    data_phase = 1'b0;
    hwdata = 32'h0;
    repeat (reset_cycles) @(posedge fabric_clk);
    #(INPUT_DELAY_NS);
    release_fabric_reset();
    ok = 1'b1;
    if (verbose)
      $display("ahb write %03h: data %08h cut by a fabric reset after %0d wait states", addr, write_data, wait_cycles);
  endtask

  // Any cycle outside a data phase of ours shows an IDLE transfer's response.
  always @(negedge fabric_clk)
    if (fabric_rst_n && !data_phase && !(hreadyout === 1'b1 && hresp === 1'b0))
      report_error($sformatf("idle bus shows hreadyout %b, hresp %b", hreadyout, hresp));

  // AHB operations
  bit ahb_done = 1'b0;

  task automatic run_ahb();
    logic [31:0] read_data;
    logic        resp;
    bit          ok;

    fabric_rst_n = 1'b0;
    repeat (FABRIC_RESET_CYCLES) @(posedge fabric_clk);
    #(INPUT_DELAY_NS);
    release_fabric_reset();

    foreach (ahb_ops[i]) begin
      ahb_op_t op = ahb_ops[i];
      string where = $sformatf("ahb.txt line %0d", op.line);
      ahb_operations++;
      case (op.kind)
        OP_AT: begin
          wait (core_cycle >= int'(op.count));
          fabric_step();
        end

        OP_FABRIC_RESET: begin
          fabric_step();
          fabric_rst_n = 1'b0;
          repeat (op.count) @(posedge fabric_clk);
          #(INPUT_DELAY_NS);
          release_fabric_reset();
        end

        OP_WRITE_CUT: begin
          ahb_write_cut(op.addr, op.data, op.count, op.reset_cycles, ok);
          if (!ok)
            break;
          ahb_checks++;
        end

        OP_LIMIT: wait_limit = op.count;

        OP_IRQ: begin
          ahb_checks++;
          if (irq !== op.data[0])
            report_error($sformatf("%s: irq is %b, expected %b", where, irq, op.data[0]));
        end

        OP_WRITE: begin
          ahb_transfer(where, 1'b1, op.addr, op.size, op.data, read_data, resp, ok);
          if (!ok)
            break;
          ahb_checks++;
          if (resp !== op.resp)
            report_error($sformatf("%s: write %03h size %0d got %s, expected %s", where, op.addr, op.size,
                                   resp ? "ERROR" : "OKAY", op.resp ? "ERROR" : "OKAY"));
        end

        OP_READ: begin
          ahb_transfer(where, 1'b0, op.addr, op.size, 32'h0, read_data, resp, ok);
          if (!ok)
            break;
          ahb_checks++;
          if (resp !== op.resp)
            report_error($sformatf("%s: read %03h size %0d got %s, expected %s", where, op.addr, op.size,
                                   resp ? "ERROR" : "OKAY", op.resp ? "ERROR" : "OKAY"));
          else if (!resp && (read_data & op.mask) !== (op.data & op.mask))
            report_error($sformatf("%s: read %03h expected %08h (mask %08h), received %08h",
                                   where, op.addr, op.data, op.mask, read_data));
        end

        OP_POLL: begin
          int reads = 0;
          bit matched = 1'b0;
          while (!matched && reads < int'(op.count)) begin
            ahb_transfer(where, 1'b0, op.addr, 3'b010, 32'h0, read_data, resp, ok);
            if (!ok)
              break;
            reads++;
            matched = !resp && (read_data & op.mask) === op.data;
          end
          ahb_checks++;
          if (!matched)
            report_error($sformatf("%s: poll of %03h for %08h (mask %08h) gave up after %0d reads, last %08h",
                                   where, op.addr, op.data, op.mask, reads, read_data));
        end

        default: report_error($sformatf("%s: unknown operation", where));
      endcase
    end
    ahb_done = 1'b1;
  endtask

  // Port rules
  bit core_reset_seen = 1'b0;
  bit fabric_reset_seen = 1'b0;

  always @(negedge core_clk) if (!core_rst_n) core_reset_seen <= 1'b1;
  always @(negedge fabric_clk) if (!fabric_rst_n) fabric_reset_seen <= 1'b1;

  rec_valid_in_reset: assert property (@(negedge core_clk) !core_rst_n |-> !rec_valid)
    else report_error("rec_valid high during core reset");

  rec_word_held: assert property (@(negedge core_clk) disable iff (!core_rst_n)
                                  rec_valid && !rec_ready |=> rec_valid && $stable(rec_data) && $stable(rec_last))
    else report_error("stalled record word changed or withdrawn");

  irq_in_reset: assert property (@(negedge fabric_clk) !fabric_rst_n |-> !irq)
    else report_error("irq high during fabric reset");

  hreadyout_in_reset: assert property (@(negedge fabric_clk) !fabric_rst_n |-> hreadyout)
    else report_error("hreadyout low during fabric reset");

  core_outputs_known: assert property (@(negedge core_clk) core_reset_seen |-> !$isunknown({rec_valid, rec_last}))
    else report_error("rec_valid or rec_last unknown after reset");

  fabric_outputs_known: assert property (@(negedge fabric_clk) fabric_reset_seen |-> !$isunknown({irq, hreadyout, hresp}))
    else report_error("irq, hreadyout or hresp unknown after reset");

  // End of run
  int cycle_limit = 0;

  task automatic set_cycle_limit();
    int ahb_estimate = 0;
    int latest_at = 0;
    foreach (ahb_ops[i])
      case (ahb_ops[i].kind)
        OP_AT:           if (int'(ahb_ops[i].count) > latest_at) latest_at = ahb_ops[i].count;
        OP_POLL:         ahb_estimate += 16 * ahb_ops[i].count;
        OP_FABRIC_RESET: ahb_estimate += ahb_ops[i].count + 2;
        OP_WRITE_CUT:    ahb_estimate += ahb_ops[i].count + ahb_ops[i].reset_cycles + 3;
        default:         ahb_estimate += 16;
      endcase
    // Fabric cycles are 20/12.8 core cycles long.
    cycle_limit = 2 * ((core_total_cycles > latest_at ? core_total_cycles : latest_at)
                       + ahb_estimate * 2 + DRAIN_CYCLES) + 1000;
  endtask

  always @(posedge core_clk)
    if (cycle_limit > 0 && core_cycle >= cycle_limit)
      report_error($sformatf("watchdog: no end after %0d core cycles (core.txt %0s, ahb.txt %0s)",
                             core_cycle, core_done ? "done" : "running", ahb_done ? "done" : "running"));

  task automatic finish_run();
    if (finishing)
      return;
    finishing = 1'b1;
    if (error_count == 0) begin
      if (expect_last)
        report_error("the last record is missing its second word");
      for (int i = expected_index; i < expected.size() && error_count == 0; i++)
        if (!expected[i].optional)
          report_error($sformatf("record %0d missing: expected %08h %08h", i + 1,
                                 expected[i].word0, expected[i].word1));
        else
          records_skipped++;
    end
    run_finished = 1'b1;

    if (has_word(case_name, "workload"))
      $display("FIGURE line_rate_pct %0.2f", eqs_offered == 0 ? 0.0 : 100.0 * eqs_recorded / eqs_offered);
    if (core_cycle > 0)
      $display("FIGURE cycles %0d", core_cycle);
    $display("case %s: %0d records received of %0d expected and %0d optional (%0d optional absent), %0d AHB operations, %0d transfers, %0d AHB checks",
             case_name, records_received, records_expected, records_optional, records_skipped,
             ahb_operations, ahb_transfers, ahb_checks);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s", first_error);
    $finish;
  endtask

  initial begin : main
    bit core_ok, ahb_ok, records_ok;

    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("casedir=%s", case_dir));
    void'($value$plusargs("error_limit=%d", error_limit));
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("case=%s", case_name)) begin
      report_error("no +case=NAME given");
      finish_run();
      disable main;
    end

    load_core(core_ok);
    load_ahb(ahb_ok);
    load_records(records_ok);
    if (!(core_ok && ahb_ok && records_ok)) begin
      finish_run();
      disable main;
    end
    count_offered_load();
    set_cycle_limit();
    if (verbose)
      $display("case %s: %0d core cycles, %0d AHB operations, %0d records, %0d EQs offered in good headers",
               case_name, core_total_cycles, ahb_ops.size(), expected.size(), eqs_offered);

    fork
      run_core();
      run_ahb();
    join_none

    wait (core_done && ahb_done);
    repeat (DRAIN_CYCLES) @(posedge core_clk);
    finish_run();
  end

endmodule
