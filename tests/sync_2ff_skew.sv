`timescale 1ns/1ps

package sync_skew;

  // Every synchronizer bit in the design has one entry. A bit marked in hold resolves its change one
  // cycle late, as a first stage that went metastable and settled to the old value would.
  realtime window = 0.8;                        // a change this recent may resolve late
  int bits = 0;
  bit hold [];
  string instance_name [$];
  int instance_first [$];
  int instance_width [$];

  function automatic int enrol(string name, int width);
    instance_name.push_back(name);
    instance_first.push_back(bits);
    instance_width.push_back(width);
    bits += width;
    return bits - width;
  endfunction

  function automatic bit held(int index);
    return index < hold.size() && hold[index];
  endfunction

  function automatic void release_all();
    foreach (hold[i])
      hold[i] = 1'b0;
  endfunction

endpackage

// Simulation model of sync_2ff: two stages, whose first can hold chosen bits back by one cycle.
module sync_2ff #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] meta;
  logic [WIDTH-1:0] late;                       // held at the last edge, so taken at this one
  logic [WIDTH-1:0] last_d;
  realtime changed [WIDTH];
  int first;

  initial begin
    first = sync_skew::enrol($sformatf("%m"), WIDTH);
    foreach (changed[i])
      changed[i] = -1.0;
  end

  // Only a change within the window before the edge can resolve late. The window is shorter than
  // either clock's period, so the bits that may be held all changed at one source edge.
  always @(d) begin
    for (int i = 0; i < WIDTH; i++)
      if (d[i] !== last_d[i])
        changed[i] = $realtime;
    last_d = d;
  end

  always @(posedge clk) begin
    logic [WIDTH-1:0] keep;
    for (int i = 0; i < WIDTH; i++)
      keep[i] = sync_skew::held(first + i) && !late[i] && d[i] !== meta[i]
                && $realtime - changed[i] < sync_skew::window;
    if (rst) begin
      meta <= '0;
      q <= '0;
      late <= '0;
    end else begin
      meta <= (meta & keep) | (d & ~keep);
      q <= meta;
      late <= keep;
    end
  end

endmodule
