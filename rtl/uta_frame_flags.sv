// Skip and restart flags of the 512 LLIDs, in clock-gated groups of 32.
// Up to four closes update them in a cycle, at most one per LLID and flag. A
// restart flag is set by a restart and cleared when the write buffer drains a
// newer state of its LLID into the macro; a restart in the same cycle wins.
module uta_frame_flags (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic [3:0][8:0] port_llid,
  input  logic [3:0]      skip_update,
  input  logic [3:0]      skip_value,
  input  logic [3:0]      restart_set,
  input  logic [3:0][8:0] read_llid,
  input  logic [1:0]      drain,
  input  logic [1:0][7:0] drain_row,
  output logic [3:0]      skip,
  input  logic [8:0]      restart_llid,
  output logic            restart
);

  localparam int GROUP_SIZE = 32;
  localparam int GROUPS = 512 / GROUP_SIZE;

  logic [511:0] skip_flag;
  logic [511:0] restart_flag;

  // 512:1 select as a tree of 4:1 selects
  function automatic logic pick(input logic [511:0] flags, input logic [8:0] index);
    logic [127:0] level1;
    logic [31:0] level2;
    logic [7:0] level3;
    logic [1:0] level4;
    logic [3:0] quad;
    for (int i = 0; i < 128; i++) begin
      quad = flags[4*i +: 4];
      level1[i] = quad[index[1:0]];
    end
    for (int i = 0; i < 32; i++) begin
      quad = level1[4*i +: 4];
      level2[i] = quad[index[3:2]];
    end
    for (int i = 0; i < 8; i++) begin
      quad = level2[4*i +: 4];
      level3[i] = quad[index[5:4]];
    end
    for (int i = 0; i < 2; i++) begin
      quad = level3[4*i +: 4];
      level4[i] = quad[index[7:6]];
    end
    return level4[index[8]];
  endfunction

  // Port decode
  logic [3:0][GROUPS-1:0]     port_group;
  logic [3:0][GROUP_SIZE-1:0] port_position;
  logic [1:0][GROUP_SIZE-1:0] drain_position;

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      port_group[port] = GROUPS'(1) << port_llid[port][8:5];
      port_position[port] = GROUP_SIZE'(1) << port_llid[port][4:0];
    end
    for (int bank = 0; bank < 2; bank++) begin
      drain_position[bank] = GROUP_SIZE'(1) << drain_row[bank][4:0];
    end
  end

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    localparam int BANK = group / (GROUPS / 2);

    logic [3:0]            skip_hit;
    logic [3:0]            skip_one;
    logic [3:0]            restart_hit;
    logic                  drain_hit;
    logic                  group_load;
    logic                  group_clk;
    logic [GROUP_SIZE-1:0] skip_state;
    logic [GROUP_SIZE-1:0] restart_state;
    logic [GROUP_SIZE-1:0] skip_next;
    logic [GROUP_SIZE-1:0] restart_next;

    always_comb begin
      for (int port = 0; port < 4; port++) begin
        skip_hit[port] = port_group[port][group] & skip_update[port];
        skip_one[port] = port_group[port][group] & skip_update[port] & skip_value[port];
        restart_hit[port] = port_group[port][group] & restart_set[port];
      end
      drain_hit = drain[BANK] & (drain_row[BANK][7:5] == 3'(group % (GROUPS / 2)));
      group_load = (|skip_hit) | (|restart_hit) | drain_hit | ~rst_n;
    end

    always_comb begin
      for (int position = 0; position < GROUP_SIZE; position++) begin
        logic skip_write;
        logic skip_data;
        logic restart_write;
        skip_write = 1'b0;
        skip_data = 1'b0;
        restart_write = 1'b0;
        for (int port = 0; port < 4; port++) begin
          skip_write = skip_write | (skip_hit[port] & port_position[port][position]);
          skip_data = skip_data | (skip_one[port] & port_position[port][position]);
          restart_write = restart_write | (restart_hit[port] & port_position[port][position]);
        end
        skip_next[position] = skip_write ? skip_data : skip_state[position];
        restart_next[position] = restart_write
                               | (restart_state[position] & ~(drain_hit & drain_position[BANK][position]));
      end
    end

    // Open during reset, so that the reset also acts where the reset line never falls. The reset
    // sets every skip flag, since it may have cut a frame of any LLID.
    uta_clock_gate u_gate (.clk(clk), .enable(group_load), .test_enable(scan_en), .gclk(group_clk));

    always_ff @(posedge group_clk or negedge rst_n) begin
      if (!rst_n) begin
        skip_state <= '1;
        restart_state <= '0;
      end else begin
        skip_state <= skip_next;
        restart_state <= restart_next;
      end
    end

    assign skip_flag[GROUP_SIZE*group +: GROUP_SIZE] = skip_state;
    assign restart_flag[GROUP_SIZE*group +: GROUP_SIZE] = restart_state;
  end

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      skip[port] = pick(skip_flag, read_llid[port]);
    end
  end

  assign restart = pick(restart_flag, restart_llid);

endmodule
