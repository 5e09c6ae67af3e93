// ==========================================================================
// lane_fifo.sv
// Eight-entry descriptor FIFO of one lane
// ==========================================================================

module lane_fifo #(
  parameter int SLOTS = 2
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic [SLOTS-1:0]       write,
  input  logic [SLOTS-1:0][31:0] write_data,
  input  logic                   pop,
  output logic                   head_valid,
  output logic [31:0]            head,
  output logic [3:0]             free
);

  localparam int DEPTH = 8;

  logic [2:0]             write_pointer;
  logic [2:0]             read_pointer;
  logic [3:0]             write_count;
  logic [DEPTH-1:0]       entry_load;
  logic [DEPTH-1:0][31:0] entry_next;
  logic [DEPTH-1:0]       entry_clk;
  logic [31:0]            entry [DEPTH];

  // Write steering
  always_comb begin
    write_count = '0;
    for (int k = 0; k < SLOTS; k++) begin
      write_count = write_count + {3'b0, write[k]};
    end
  end

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      entry_load[e] = 1'b0;
      entry_next[e] = write_data[0];
      for (int k = 0; k < SLOTS; k++) begin
        if (write[k] && (write_pointer + 3'(k) == 3'(e))) begin
          entry_load[e] = 1'b1;
          entry_next[e] = write_data[k];
        end
      end
    end
  end

  // Entries
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    clock_gate u_gate (
      .clk      (clk),
      .enable   (entry_load[e]),
      .scan_en  (scan_en),
      .gated_clk(entry_clk[e])
    );

    logic [31:0] descriptor;

    always_ff @(posedge entry_clk[e]) begin
      descriptor <= entry_next[e];
    end

    assign entry[e] = descriptor;
  end

  // Pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      free          <= 4'(DEPTH);
    end else begin
      write_pointer <= write_pointer + write_count[2:0];
      read_pointer  <= read_pointer + {2'b0, pop};
      free          <= free - write_count + {3'b0, pop};
    end
  end

  assign head_valid = (free != 4'(DEPTH));
  assign head       = entry[read_pointer];

  // Checks
  assert property (@(posedge clk) disable iff (rst !== 1'b0) write_count <= free);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !pop || head_valid);

endmodule
