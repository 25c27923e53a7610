// Record writer
//
// Record requests wait in a two-entry queue, and the writer moves one record per cycle
// into the buffer, word 0 and word 1 in two macros at the same row. The reader takes one
// word per cycle through port 1 into an output register backed by a two-word skid, and
// issues a read only when those three places could take it with rec_ready held low.
// A record counts against the capacity of 257 until its second word has been taken,
// and its row is written again only after both of its words have been read.
module uta_record (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [3:0]  request_valid,
  input  logic [31:0] request_word0 [4],
  input  logic [31:0] request_word1 [4],

  output logic        written_event,
  output logic [2:0]  dropped_count,

  output logic [31:0] rec_data,
  output logic        rec_valid,
  output logic        rec_last,
  input  logic        rec_ready
);

  // Request order
  logic [3:0]  later_requests;
  logic [1:0]  first_index;
  logic [1:0]  second_index;
  logic [2:0]  request_count;
  logic [63:0] first_record;
  logic [63:0] second_record;

  always_comb begin
    first_index = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if (request_valid[i])
        first_index = 2'(i);
    end
  end

  assign later_requests = request_valid & ~(4'b0001 << first_index);

  always_comb begin
    second_index = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if (later_requests[i])
        second_index = 2'(i);
    end
  end

  assign request_count = 3'(request_valid[0]) + 3'(request_valid[1]) + 3'(request_valid[2]) + 3'(request_valid[3]);
  assign first_record = {request_word1[first_index], request_word0[first_index]};
  assign second_record = {request_word1[second_index], request_word0[second_index]};

  // Buffer pointers, with a wrap bit, and records held
  logic [8:0] write_pointer;
  logic [8:0] read_pointer;
  logic [8:0] held;
  logic       row_free;
  logic       room;
  logic       record_available;

  // The held limit is the specified capacity. The row check only guards the macros
  // and is not expected to bind.
  assign row_free = (write_pointer[8] == read_pointer[8]) | (write_pointer[7:0] != read_pointer[7:0]);
  assign room = row_free & (held != 9'd257);
  assign record_available = write_pointer != read_pointer;

  // Record queue
  logic [1:0]  queue_valid;
  logic [1:0]  queue_valid_next;
  logic [63:0] queue_record0;
  logic [63:0] queue_record1;
  logic        write;
  logic [1:0]  kept;
  logic [2:0]  accepted;
  logic        load0;
  logic        load1;
  logic [63:0] next0;
  logic [63:0] next1;
  logic        queue_gclk0;
  logic        queue_gclk1;

  assign write = queue_valid[0] & room;
  assign kept = 2'(queue_valid[0]) + 2'(queue_valid[1]) - 2'(write);

  always_comb begin
    case (kept)
      2'd0:    accepted = (request_count > 3'd2) ? 3'd2 : request_count;
      2'd1:    accepted = (request_count > 3'd1) ? 3'd1 : request_count;
      default: accepted = 3'd0;
    endcase
  end

  always_comb begin
    case (3'(kept) + accepted)
      3'd0:    queue_valid_next = 2'b00;
      3'd1:    queue_valid_next = 2'b01;
      default: queue_valid_next = 2'b11;
    endcase
  end

  // Entry 1 moves down after a write, and new records fill the places behind the kept ones
  assign load0 = (write & queue_valid[1]) | ((kept == 2'd0) & (request_count != 3'd0));
  assign next0 = (write & queue_valid[1]) ? queue_record1 : first_record;
  assign load1 = ((kept == 2'd0) & (request_count > 3'd1)) | ((kept == 2'd1) & (request_count != 3'd0));
  assign next1 = (kept == 2'd0) ? second_record : first_record;

  uta_clock_gate u_gate_queue0 (
    .clk         (clk),
    .enable      (load0),
    .test_enable (scan_en),
    .gclk        (queue_gclk0)
  );

  uta_clock_gate u_gate_queue1 (
    .clk         (clk),
    .enable      (load1),
    .test_enable (scan_en),
    .gclk        (queue_gclk1)
  );

  always_ff @(posedge queue_gclk0) begin
    queue_record0 <= next0;
  end

  always_ff @(posedge queue_gclk1) begin
    queue_record1 <= next1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid <= 2'b00;
      written_event <= 1'b0;
      dropped_count <= 3'd0;
    end else begin
      queue_valid <= queue_valid_next;
      written_event <= write;
      dropped_count <= request_count - accepted;
    end
  end

  // Write pointer. This gate and those of the other reset banks below stay open during
  // reset, so that a reset held from power-up, whose line never falls, still acts.
  logic write_gclk;

  uta_clock_gate u_gate_write (
    .clk         (clk),
    .enable      (write | ~rst_n),
    .test_enable (scan_en),
    .gclk        (write_gclk)
  );

  always_ff @(posedge write_gclk or negedge rst_n) begin
    if (!rst_n)
      write_pointer <= 9'd0;
    else
      write_pointer <= write_pointer + 9'd1;
  end

  // Buffer macros
  logic        read_issue;
  logic        read_word;
  logic [31:0] read_data0;
  logic [31:0] read_data1;

  uta_sram_256x32 u_ram_word0 (
    .clk     (clk),
    .wr_en   (write),
    .wr_addr (write_pointer[7:0]),
    .wr_data (queue_record0[31:0]),
    .rd_en   (read_issue & ~read_word),
    .rd_addr (read_pointer[7:0]),
    .rd_data (read_data0)
  );

  uta_sram_256x32 u_ram_word1 (
    .clk     (clk),
    .wr_en   (write),
    .wr_addr (write_pointer[7:0]),
    .wr_data (queue_record0[63:32]),
    .rd_en   (read_issue & read_word),
    .rd_addr (read_pointer[7:0]),
    .rd_data (read_data1)
  );

  // Read issue
  logic [1:0]  skid_valid;
  logic        out_valid;
  logic        landing;
  logic        landing_last;
  logic [2:0]  committed;

  // A word issued now lands at the end of the next cycle, so count the one already in flight
  assign committed = 3'(out_valid) + 3'(skid_valid[0]) + 3'(skid_valid[1]) + 3'(landing);
  assign read_issue = record_available & (committed < 3'd3);

  logic read_gclk;

  uta_clock_gate u_gate_read (
    .clk         (clk),
    .enable      (read_issue | ~rst_n),
    .test_enable (scan_en),
    .gclk        (read_gclk)
  );

  always_ff @(posedge read_gclk or negedge rst_n) begin
    if (!rst_n) begin
      read_word <= 1'b0;
      read_pointer <= 9'd0;
    end else begin
      read_word <= ~read_word;
      read_pointer <= read_pointer + 9'(read_word);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      landing <= 1'b0;
      landing_last <= 1'b0;
    end else begin
      landing <= read_issue;
      landing_last <= read_word;
    end
  end

  // Landing word. It comes straight from the macro after the falling edge, so the word
  // mux and the skid and output muxes share the half cycle.
  logic [31:0] landing_data;

  assign landing_data = landing_last ? read_data1 : read_data0;

  // Skid
  logic        out_free;
  logic        skid_pop;
  logic        skid_push;
  logic [32:0] skid_word0;
  logic [32:0] skid_word1;
  logic [1:0]  skid_valid_next;
  logic        skid_load0;
  logic        skid_load1;
  logic [32:0] skid_next0;
  logic        skid_gclk0;
  logic        skid_gclk1;

  assign out_free = ~out_valid | rec_ready;
  assign skid_pop = out_free & skid_valid[0];
  assign skid_push = landing & ~(out_free & ~skid_valid[0]);

  assign skid_load0 = (skid_pop & skid_valid[1]) | (skid_push & (skid_pop ? ~skid_valid[1] : ~skid_valid[0]));
  assign skid_next0 = (skid_pop & skid_valid[1]) ? skid_word1 : {landing_last, landing_data};
  assign skid_load1 = skid_push & (skid_pop ? skid_valid[1] : skid_valid[0]);

  always_comb begin
    case ({skid_push, skid_pop})
      2'b10:   skid_valid_next = {skid_valid[0], 1'b1};
      2'b01:   skid_valid_next = {1'b0, skid_valid[1]};
      default: skid_valid_next = skid_valid;
    endcase
  end

  uta_clock_gate u_gate_skid0 (
    .clk         (clk),
    .enable      (skid_load0),
    .test_enable (scan_en),
    .gclk        (skid_gclk0)
  );

  uta_clock_gate u_gate_skid1 (
    .clk         (clk),
    .enable      (skid_load1),
    .test_enable (scan_en),
    .gclk        (skid_gclk1)
  );

  always_ff @(posedge skid_gclk0) begin
    skid_word0 <= skid_next0;
  end

  always_ff @(posedge skid_gclk1) begin
    skid_word1 <= {landing_last, landing_data};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      skid_valid <= 2'b00;
    else
      skid_valid <= skid_valid_next;
  end

  // Output register. rec_ready drives its gate enable directly, because a registered
  // copy would show a taken word again in the next cycle.
  logic        out_load;
  logic        out_gclk;
  logic        out_last;
  logic [31:0] out_data;

  assign out_load = out_free & (skid_valid[0] | landing);

  uta_clock_gate u_gate_out (
    .clk         (clk),
    .enable      (out_load | ~rst_n),
    .test_enable (scan_en),
    .gclk        (out_gclk)
  );

  always_ff @(posedge out_gclk or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= 32'd0;
      out_last <= 1'b0;
    end else if (skid_valid[0]) begin
      out_data <= skid_word0[31:0];
      out_last <= skid_word0[32];
    end else begin
      out_data <= landing_data;
      out_last <= landing_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= (out_valid & ~rec_ready) | skid_valid[0] | landing;
  end

  // Records held, until the second word is taken
  logic leave;
  logic held_gclk;

  assign leave = out_valid & out_last & rec_ready;

  uta_clock_gate u_gate_held (
    .clk         (clk),
    .enable      ((write ^ leave) | ~rst_n),
    .test_enable (scan_en),
    .gclk        (held_gclk)
  );

  always_ff @(posedge held_gclk or negedge rst_n) begin
    if (!rst_n)
      held <= 9'd0;
    else if (write)
      held <= held + 9'd1;
    else
      held <= held - 9'd1;
  end

  assign rec_data = out_data;
  assign rec_valid = out_valid;
  assign rec_last = out_last;

endmodule
