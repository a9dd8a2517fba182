// Bank and merge clock gate checks of every hzc_slice, from its command ports
package hzc_gating_pkg;

  int     tap_index[string];
  longint tap_edges[$];

  // Backslashes and spaces of escaped netlist names dropped, so RTL and netlist paths agree
  function automatic string plain(string path);
    string result = "";
    for (int i = 0; i < path.len(); i++)
      if (path[i] != "\\" && path[i] != " ") result = {result, path.substr(i, i)};
    return result;
  endfunction

  function automatic string parent(string path);
    for (int i = path.len() - 1; i > 0; i--)
      if (path[i] == ".") return path.substr(0, i - 1);
    return "";
  endfunction

  function automatic int add_tap(string path);
    tap_index[path] = tap_edges.size();
    tap_edges.push_back(0);
    return tap_index[path];
  endfunction

endpackage

// Rising edges of one ICG output, filed under the cell's path
module hzc_gating_tap (
  input logic gated_clock
);

  int index;

  initial index = hzc_gating_pkg::add_tap(hzc_gating_pkg::plain(hzc_gating_pkg::parent($sformatf("%m"))));

  always @(posedge gated_clock) hzc_gating_pkg::tap_edges[index]++;

endmodule

module hzc_gating_check (
  input logic        clk,
  input logic        rst_n,
  input logic        scan_en,
  input logic [2:0]  cmd_op,
  input logic [15:0] cmd_mask
);

  localparam logic [2:0] OP_TEST  = 3'd1;
  localparam logic [2:0] OP_MERGE = 3'd2;
  localparam logic [2:0] OP_CLEAR = 3'd3;
  localparam logic [2:0] OP_SWEEP = 3'd4;
  localparam logic [2:0] OP_WRITE = 3'd5;
  localparam logic [2:0] OP_FILL  = 3'd6;

  // Gates 0 to 3 clock the banks, 4 to 7 the merge registers of banks 0 to 3
  function automatic string gate_name(int gate);
    case (gate)
      0, 1, 2, 3: return $sformatf("gen_bank_clock[%0d].u_bank_gate.u_icg", gate);
      4, 5:       return $sformatf("u_column_a.gen_bank[%0d].u_merge_gate.u_icg", gate - 4);
      default:    return $sformatf("u_column_b.gen_bank[%0d].u_merge_gate.u_icg", gate - 6);
    endcase
  endfunction

  string      slice;
  int         tap [8];
  longint     seen [8];
  bit         found = 0;
  longint     cycles = 0;
  logic [3:0] banks;
  logic [3:0] bank_next;
  logic [3:0] bank_due;
  logic [3:0] command_rmw;
  logic [3:0] merge_next;
  logic [3:0] merge_due;
  logic       scan_due;
  logic [2:0] ops [3];
  logic [15:0] masks [3];

  initial slice = hzc_gating_pkg::plain(hzc_gating_pkg::parent($sformatf("%m")));

  // Taps of this slice
  task automatic find_taps();
    string prefix = {slice, "."};
    int    count = 0;
    found  = 1;
    for (int gate = 0; gate < 8; gate++) begin
      string path = {prefix, gate_name(gate)};
      if (!hzc_gating_pkg::tap_index.exists(path)) begin
        $error("gating %s: no clock gate tap at %s", slice, path);
        found = 0;
      end else begin
        tap[gate]  = hzc_gating_pkg::tap_index[path];
        seen[gate] = hzc_gating_pkg::tap_edges[tap[gate]];
      end
    end
    foreach (hzc_gating_pkg::tap_index[path])
      if (path.len() > prefix.len() && path.substr(0, prefix.len() - 1) == prefix) count++;
    if (count != 8) begin
      $error("gating %s: %0d clock gate taps, 8 expected", slice, count);
      found = 0;
    end
  endtask

  // Port command and its pipeline
  always @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) banks[bank] = |cmd_mask[4*bank +: 4];
    bank_due    = bank_next;
    merge_due   = merge_next;
    scan_due    = scan_en;
    bank_next   = (rst_n && cmd_op inside {OP_TEST, OP_MERGE, OP_CLEAR, OP_SWEEP, OP_WRITE, OP_FILL}) ? banks : 4'b0000;
    merge_next  = rst_n ? command_rmw : 4'b0000;
    command_rmw = (rst_n && cmd_op inside {OP_MERGE, OP_CLEAR, OP_SWEEP}) ? banks : 4'b0000;
    for (int age = 2; age > 0; age--) begin
      ops[age]   = ops[age - 1];
      masks[age] = masks[age - 1];
    end
    ops[0]      = cmd_op;
    masks[0]    = cmd_mask;
    cycles++;
  end

  // Gated edges of the last rising edge, once the pipeline holds it
  always @(negedge clk) begin
    if (cycles == 1) find_taps();
    else if (found) begin
      for (int gate = 0; gate < 8; gate++) begin
        longint edges;
        logic   due;
        edges      = hzc_gating_pkg::tap_edges[tap[gate]] - seen[gate];
        seen[gate] = hzc_gating_pkg::tap_edges[tap[gate]];
        due        = scan_due || (gate < 4 ? bank_due[gate] : merge_due[gate - 4]);
        if ((gate < 4 || cycles > 2) && edges != longint'(due))
          $error("gating %s: %s gave %0d edges at clk cycle %0d, %0d expected (scan_en %0d, port command op %0d mask %h at cycle %0d)",
                 slice, gate_name(gate), edges, cycles, due, scan_due, ops[gate < 4 ? 1 : 2], masks[gate < 4 ? 1 : 2],
                 cycles - (gate < 4 ? 1 : 2));
      end
    end
  end

  final begin
    if (found)
      $display("gating %s cycles %0d bank_edges %0d %0d %0d %0d merge_edges %0d %0d %0d %0d",
               slice.substr(hzc_gating_pkg::parent(slice).len() + 1, slice.len() - 1), cycles,
               hzc_gating_pkg::tap_edges[tap[0]], hzc_gating_pkg::tap_edges[tap[1]],
               hzc_gating_pkg::tap_edges[tap[2]], hzc_gating_pkg::tap_edges[tap[3]],
               hzc_gating_pkg::tap_edges[tap[4]], hzc_gating_pkg::tap_edges[tap[5]],
               hzc_gating_pkg::tap_edges[tap[6]], hzc_gating_pkg::tap_edges[tap[7]]);
  end

endmodule

bind ICGx1_ASAP7_75t_R hzc_gating_tap u_gating_tap (.gated_clock(GCLK));
bind hzc_slice hzc_gating_check u_gating_check (.clk(clk), .rst_n(rst_n), .scan_en(scan_en), .cmd_op(cmd_op), .cmd_mask(cmd_mask));
