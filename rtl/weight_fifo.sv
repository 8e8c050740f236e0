// Four-entry queue of weight and phase beats between the descriptor demux and the precoder.
module weight_fifo (
  input  logic         clk,
  input  logic         rst,

  input  logic [127:0] in_data,
  input  logic         in_is_phase,
  input  logic         in_last,                  // the beat ends its descriptor packet
  input  logic         in_valid,
  output logic         in_ready,

  output logic [127:0] out_data,
  output logic         out_is_phase,
  output logic         out_last,
  output logic         out_valid,
  input  logic         out_pop
);

  logic [128:0] entry [4];
  logic [3:0]   entry_last;                     // tlast of each entry
  logic [1:0]   write_index;
  logic [1:0]   read_index;
  logic [2:0]   count;
  logic         push;
  logic         pop;

  assign in_ready = (count != 3'd4);
  assign out_valid = (count != 3'd0);
  assign push = in_valid && in_ready;
  assign pop = out_pop && out_valid;

  assign {out_is_phase, out_data} = entry[read_index];
  assign out_last = entry_last[read_index];

  // STORAGE
  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_index] <= {in_is_phase, in_data};
      entry_last[write_index] <= in_last;
    end
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_index <= write_index + 2'd1;
      end
      if (pop) begin
        read_index <= read_index + 2'd1;
      end
      count <= count + {2'd0, push} - {2'd0, pop};
    end
  end

endmodule
