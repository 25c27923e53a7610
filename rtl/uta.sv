// Upstream traffic analyzer
module uta
  import uta_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,
  input  logic [127:0] ch0_data,
  input  logic         ch0_valid,
  input  logic         ch0_burst,
  input  logic [1:0]   ch0_eh,
  input  logic [127:0] ch1_data,
  input  logic         ch1_valid,
  input  logic         ch1_burst,
  input  logic [1:0]   ch1_eh,
  input  logic         gate_valid,
  input  logic [15:0]  gate_llid,
  input  logic [31:0]  gate_start,
  input  logic [15:0]  gate_length,
  input  logic [31:0]  gate_time,
  output logic [31:0]  rec_data,
  output logic         rec_valid,
  output logic         rec_last,
  input  logic         rec_ready,
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,
  output logic         irq,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Resets
  logic core_reset_n;
  logic fabric_reset_n;

  uta_reset_sync u_core_reset (.clk(core_clk), .rst_n_pin(core_rst_n), .test_mode(test_mode), .rst_n(core_reset_n));
  uta_reset_sync u_fabric_reset (
    .clk(fabric_clk), .rst_n_pin(fabric_rst_n), .test_mode(test_mode), .rst_n(fabric_reset_n)
  );

  // Local cycle count for arrival stamps
  logic [7:0] cycle;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      cycle <= '0;
    end else begin
      cycle <= cycle + 8'd1;
    end
  end

  // Channel front ends
  logic [1:0]       enable_request;
  logic [3:0]       delay_request [2];
  logic [1:0]       enable_active;
  logic [3:0]       delay_active [2];
  logic [1:0]       request_pending;
  logic [1:0]       word_valid;
  logic [1:0]       word_burst;
  logic [1:0][1:0]  word_header;
  logic [1:0][1:0]  word_good;
  logic [1:0]       word_empty;
  logic [1:0][127:0] word_data;
  logic [1:0][31:0] word_stamp;
  logic [1:0][7:0]  word_arrival;

  uta_frontend u_frontend0 (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .ch_data(ch0_data),
    .ch_valid(ch0_valid),
    .ch_burst(ch0_burst),
    .ch_eh(ch0_eh),
    .gate_time(gate_time),
    .cycle(cycle),
    .enable_request(enable_request[0]),
    .delay_request(delay_request[0]),
    .enable_active(enable_active[0]),
    .delay_active(delay_active[0]),
    .request_pending(request_pending[0]),
    .word_valid(word_valid[0]),
    .word_burst(word_burst[0]),
    .word_header(word_header[0]),
    .word_good(word_good[0]),
    .word_empty(word_empty[0]),
    .word_data(word_data[0]),
    .word_stamp(word_stamp[0]),
    .word_arrival(word_arrival[0])
  );

  uta_frontend u_frontend1 (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .ch_data(ch1_data),
    .ch_valid(ch1_valid),
    .ch_burst(ch1_burst),
    .ch_eh(ch1_eh),
    .gate_time(gate_time),
    .cycle(cycle),
    .enable_request(enable_request[1]),
    .delay_request(delay_request[1]),
    .enable_active(enable_active[1]),
    .delay_active(delay_active[1]),
    .request_pending(request_pending[1]),
    .word_valid(word_valid[1]),
    .word_burst(word_burst[1]),
    .word_header(word_header[1]),
    .word_good(word_good[1]),
    .word_empty(word_empty[1]),
    .word_data(word_data[1]),
    .word_stamp(word_stamp[1]),
    .word_arrival(word_arrival[1])
  );

  // Merge
  logic                   sweep_active;
  logic                   sweep_done;
  logic [1:0]             header_valid;
  header_request_t [1:0]  header;
  logic [1:0][7:0]        header_arrival;
  logic [1:0]             header_served;
  logic [1:0]             waiting_served;
  logic [255:0]           slot_a_data;
  logic [5:0]             slot_a_count;
  logic [127:0]           slot_b_data;
  logic [4:0]             slot_b_count;
  logic                   slot_bonded;
  stream_envelope_t [1:0] stream;
  early_close_t [1:0]     early_close;
  logic [3:0][8:0]        lookahead_llid;
  logic [2:0]             lookahead_restart;
  logic [2:0]             hdr_error_count;
  logic [2:0]             drop_range_count;
  logic [2:0]             drop_sweep_count;

  uta_merge u_merge (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .word_valid(word_valid),
    .word_burst(word_burst),
    .word_header(word_header),
    .word_good(word_good),
    .word_empty(word_empty),
    .word_data(word_data),
    .word_stamp(word_stamp),
    .word_arrival(word_arrival),
    .sweep_active(sweep_active),
    .header_valid(header_valid),
    .header(header),
    .header_arrival(header_arrival),
    .header_served(header_served),
    .waiting_served(waiting_served),
    .slot_a_data(slot_a_data),
    .slot_a_count(slot_a_count),
    .slot_b_data(slot_b_data),
    .slot_b_count(slot_b_count),
    .slot_bonded(slot_bonded),
    .stream(stream),
    .early_close(early_close),
    .lookahead_llid(lookahead_llid),
    .lookahead_restart(lookahead_restart),
    .hdr_error_count(hdr_error_count),
    .drop_range_count(drop_range_count),
    .drop_sweep_count(drop_sweep_count)
  );

  // Grant queue
  logic [3:0]  delay_max;
  logic        unused_head_valid;
  logic        head_eligible;
  logic        head_priority;
  logic [8:0]  head_llid;
  logic [30:0] head_start;
  logic [15:0] head_length;
  logic        head_pop;
  logic [8:0]  search_llid [2];
  logic [7:0]  search_arrival [2];
  logic [1:0]  found;
  logic [30:0] found_start [2];
  logic [15:0] found_length [2];
  logic        grant_range_event;
  logic        grant_overflow_event;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      delay_max <= '0;
    end else begin
      delay_max <= (delay_active[0] > delay_active[1]) ? delay_active[0] : delay_active[1];
    end
  end

  assign search_llid[0] = header[0].llid;
  assign search_llid[1] = header[1].llid;
  assign search_arrival[0] = header_arrival[0];
  assign search_arrival[1] = header_arrival[1];

  uta_grant u_grant (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .gate_valid(gate_valid),
    .gate_llid(gate_llid),
    .gate_start(gate_start),
    .gate_length(gate_length),
    .cycle(cycle),
    .delay_max(delay_max),
    .sweep_active(sweep_active),
    .head_valid(unused_head_valid),
    .head_eligible(head_eligible),
    .head_priority(head_priority),
    .head_llid(head_llid),
    .head_start(head_start),
    .head_length(head_length),
    .head_pop(head_pop),
    .search_valid(header_valid),
    .search_llid(search_llid),
    .search_arrival(search_arrival),
    .found(found),
    .found_start(found_start),
    .found_length(found_length),
    .grant_range_event(grant_range_event),
    .grant_overflow_event(grant_overflow_event)
  );

  // Context pipeline and FCS engine
  logic                inspect_request;
  logic [8:0]          inspect_llid;
  logic                inspect_done;
  logic [95:0]         inspect_data;
  state_update_t [3:0] updates;
  state_update_t [3:0] updates_next;
  logic [31:0]         crc_a;
  logic [31:0]         crc_b;
  logic                lookup_valid;
  logic [8:0]          lookup_llid;
  logic                override_valid;
  logic [31:0]         override_state;
  logic [8:0]          restart_llid;
  logic                restart_flag;
  operation_tag_t      c1_tag;
  operation_tag_t      c2_tag;
  logic [8:0]          c2_llid;
  logic [31:0]         c2_lane0;
  logic [2:0][31:0]    c2_lane0_start;
  logic [2:0]          c2_lane0_load;
  header_result_t      result;
  logic [1:0]          lane0_write;
  logic [1:0][7:0]     lane0_write_row;
  logic [1:0][31:0]    lane0_write_data;
  logic [1:0]          drop_late_count;
  logic                grant_event;
  logic                grant_replaced_event;
  logic [1:0][30:0]    found_start_packed;
  logic [1:0][15:0]    found_length_packed;

  assign found_start_packed = {found_start[1], found_start[0]};
  assign found_length_packed = {found_length[1], found_length[0]};

  uta_context u_context (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .header_valid(header_valid),
    .header(header),
    .header_served(header_served),
    .waiting_served(waiting_served),
    .head_eligible(head_eligible),
    .head_priority(head_priority),
    .head_llid(head_llid),
    .head_start(head_start),
    .head_length(head_length),
    .head_pop(head_pop),
    .found(found),
    .found_start(found_start_packed),
    .found_length(found_length_packed),
    .inspect_request(inspect_request),
    .inspect_llid(inspect_llid),
    .inspect_done(inspect_done),
    .inspect_data(inspect_data),
    .sweep_active(sweep_active),
    .sweep_done(sweep_done),
    .updates(updates),
    .updates_next(updates_next),
    .crc_a(crc_a),
    .crc_b(crc_b),
    .lookup_valid(lookup_valid),
    .lookup_llid(lookup_llid),
    .override_valid(override_valid),
    .override_state(override_state),
    .restart_llid(restart_llid),
    .restart_flag(restart_flag),
    .c1_tag(c1_tag),
    .c2_tag(c2_tag),
    .c2_llid(c2_llid),
    .c2_lane0(c2_lane0),
    .c2_lane0_start(c2_lane0_start),
    .c2_lane0_load(c2_lane0_load),
    .result(result),
    .lane0_write(lane0_write),
    .lane0_write_row(lane0_write_row),
    .lane0_write_data(lane0_write_data),
    .drop_late_count(drop_late_count),
    .grant_event(grant_event),
    .grant_replaced_event(grant_replaced_event)
  );

  logic [3:0]  request_valid;
  logic [31:0] request_word0 [4];
  logic [31:0] request_word1 [4];
  logic [2:0]  frames_good_count;
  logic [2:0]  frames_bad_count;
  logic [2:0]  truncated_count;

  uta_fcs u_fcs (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .slot_a_data(slot_a_data),
    .slot_a_count(slot_a_count),
    .slot_b_data(slot_b_data),
    .slot_b_count(slot_b_count),
    .slot_bonded(slot_bonded),
    .stream(stream),
    .early_close(early_close),
    .lookahead_llid(lookahead_llid),
    .lookahead_restart(lookahead_restart),
    .c1_tag(c1_tag),
    .c2_tag(c2_tag),
    .c2_llid(c2_llid),
    .c2_lane0(c2_lane0),
    .c2_lane0_start(c2_lane0_start),
    .c2_lane0_load(c2_lane0_load),
    .result(result),
    .lookup_valid(lookup_valid),
    .lookup_llid(lookup_llid),
    .override_valid(override_valid),
    .override_state(override_state),
    .restart_llid(restart_llid),
    .restart_flag(restart_flag),
    .updates(updates),
    .updates_next(updates_next),
    .crc_a(crc_a),
    .crc_b(crc_b),
    .lane0_write(lane0_write),
    .lane0_write_row(lane0_write_row),
    .lane0_write_data(lane0_write_data),
    .request_valid(request_valid),
    .request_word0(request_word0),
    .request_word1(request_word1),
    .frames_good_count(frames_good_count),
    .frames_bad_count(frames_bad_count),
    .truncated_count(truncated_count)
  );

  // Record writer
  logic       written_event;
  logic [2:0] dropped_count;

  uta_record u_record (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .request_valid(request_valid),
    .request_word0(request_word0),
    .request_word1(request_word1),
    .written_event(written_event),
    .dropped_count(dropped_count),
    .rec_data(rec_data),
    .rec_valid(rec_valid),
    .rec_last(rec_last),
    .rec_ready(rec_ready)
  );

  // Counters and registers
  logic [COUNTERS-1:0][2:0] events;
  logic [COUNTERS-1:0]      counter_clear;
  logic [3:0]               counter_index;
  logic [31:0]              counter_value;
  logic [COUNTERS-1:0]      counted;

  always_comb begin
    events = '0;
    events[CNT_RECORDS] = 3'(written_event);
    events[CNT_HDR_ERROR] = hdr_error_count;
    events[CNT_DROP_LATE] = 3'(drop_late_count);
    events[CNT_DROP_RANGE] = drop_range_count;
    events[CNT_DROP_SWEEP] = drop_sweep_count;
    events[CNT_DROP_RECORD] = dropped_count;
    events[CNT_GRANTS] = 3'(grant_event);
    events[CNT_GRANT_REPLACED] = 3'(grant_replaced_event);
    events[CNT_GRANT_RANGE] = 3'(grant_range_event);
    events[CNT_GRANT_OVERFLOW] = 3'(grant_overflow_event);
    events[CNT_FRAMES_GOOD] = frames_good_count;
    events[CNT_FRAMES_BAD] = frames_bad_count;
    events[CNT_TRUNCATED] = truncated_count;
  end

  uta_counters u_counters (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .count_add(events),
    .clear(counter_clear),
    .read_index(counter_index),
    .read_value(counter_value),
    .counted(counted)
  );

  uta_regs u_regs (
    .fabric_clk(fabric_clk),
    .fabric_rst_n(fabric_reset_n),
    .scan_en(scan_en),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .irq(irq),
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .enable_request(enable_request),
    .delay_request(delay_request),
    .enable_active(enable_active),
    .delay_active(delay_active),
    .request_pending(request_pending),
    .sweep_active(sweep_active),
    .sweep_done(sweep_done),
    .inspect_request(inspect_request),
    .inspect_llid(inspect_llid),
    .inspect_done(inspect_done),
    .inspect_data(inspect_data),
    .counter_clear(counter_clear),
    .counter_index(counter_index),
    .counter_value(counter_value),
    .counted(counted)
  );

  // Scan chains are stitched by the flow
  logic unused_scan_in;

  assign unused_scan_in = ^scan_in;
  assign scan_out = '0;

endmodule
