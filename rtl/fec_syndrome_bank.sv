// Syndrome bank with its delta queue, read-modify-write unit and port arbitration.
module fec_syndrome_bank #(
  parameter int QUEUE_DEPTH = 4
) (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        read_valid,
  input  logic [4:0]  read_address,
  output logic [16:0] read_data,
  input  logic        generator_write,
  input  logic [4:0]  generator_address,
  input  logic [16:0] generator_syndrome,
  input  logic        generator_write_next,
  input  logic        delta_valid,
  input  logic [4:0]  delta_address,
  input  logic [16:0] delta_value,
  input  logic [3:0]  delta_tag,
  output logic        delta_full,
  output logic [15:0] busy
);

  localparam int POINTER_WIDTH = $clog2(QUEUE_DEPTH);

  typedef struct packed {
    logic [4:0]  address;
    logic [16:0] value;
    logic [3:0]  tag;
  } delta_t;

  // DELTA QUEUE
  logic [QUEUE_DEPTH-1:0]   entry_valid;
  delta_t                   entry [QUEUE_DEPTH];
  logic [POINTER_WIDTH-1:0] push_pointer;
  logic [POINTER_WIDTH-1:0] pop_pointer;
  logic [POINTER_WIDTH:0]   queue_count;
  delta_t                   head;
  logic                     head_valid;
  logic                     pop;

  assign head = entry[pop_pointer];
  assign head_valid = entry_valid[pop_pointer];

  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_entry
    logic   entry_clk;
    delta_t stored;

    fec_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (delta_valid && push_pointer == POINTER_WIDTH'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= {delta_address, delta_value, delta_tag};
    end

    assign entry[e] = stored;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      push_pointer <= '0;
      pop_pointer <= '0;
      queue_count <= '0;
      delta_full <= 1'b0;
    end else begin
      for (int e = 0; e < QUEUE_DEPTH; e++) begin
        if (delta_valid && push_pointer == POINTER_WIDTH'(e)) begin
          entry_valid[e] <= 1'b1;
        end else if (pop && pop_pointer == POINTER_WIDTH'(e)) begin
          entry_valid[e] <= 1'b0;
        end
      end
      if (delta_valid) begin
        push_pointer <= push_pointer + POINTER_WIDTH'(1);
      end
      if (pop) begin
        pop_pointer <= pop_pointer + POINTER_WIDTH'(1);
      end
      queue_count <= queue_count + (POINTER_WIDTH + 1)'(delta_valid) - (POINTER_WIDTH + 1)'(pop);
      delta_full <= !pop && (delta_full || (delta_valid && queue_count == (POINTER_WIDTH + 1)'(QUEUE_DEPTH - 1)));
    end
  end

  // READ STAGE
  // Checks and decoder issues own the read port. The generator owns the write
  // port, so a delta is read only when the port is free on the following cycle.
  assign pop = head_valid && !read_valid && !generator_write_next;

  // MODIFY STAGE
  // The previous write replaces the read data when it went to the same entry,
  // because the read was taken on the edge of that write.
  logic        modify_valid;
  delta_t      modify;
  logic        modify_bypass;
  logic [16:0] modify_base;
  logic [16:0] modify_result;
  logic [16:0] last_syndrome;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      modify_valid <= 1'b0;
    end else begin
      modify_valid <= pop;
    end
  end

  always_ff @(posedge core_clk) begin
    modify <= head;
    modify_bypass <= modify_valid && modify.address == head.address;
    if (modify_valid) begin
      last_syndrome <= modify_result;
    end
  end

  assign modify_base = modify_bypass ? last_syndrome : read_data;
  assign modify_result = modify_base ^ modify.value;

  // MEMORY PORTS
  logic        ram_read_enable;
  logic [4:0]  ram_read_address;
  logic [45:0] ram_read_data;
  logic        ram_write_enable;
  logic [4:0]  ram_write_address;
  logic [16:0] ram_write_syndrome;
  logic [28:0] ram_read_unused;

  assign ram_read_enable = read_valid || pop;
  assign ram_read_address = read_valid ? read_address : head.address;
  assign ram_write_enable = generator_write || modify_valid;
  assign ram_write_address = generator_write ? generator_address : modify.address;
  assign ram_write_syndrome = generator_write ? generator_syndrome : modify_result;
  assign read_data = ram_read_data[16:0];
  assign ram_read_unused = ram_read_data[45:17];

  fec_ram_32x46 u_ram (
    .clk           (core_clk),
    .read_enable   (ram_read_enable),
    .read_address  (ram_read_address),
    .read_data     (ram_read_data),
    .write_enable  (ram_write_enable),
    .write_address (ram_write_address),
    .write_data    ({29'd0, ram_write_syndrome})
  );

  // BUSY GROUPS
  always_comb begin
    busy = '0;
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      if (entry_valid[e]) begin
        busy[entry[e].tag] = 1'b1;
      end
    end
    if (modify_valid) begin
      busy[modify.tag] = 1'b1;
    end
  end

  // CHECKS
  // The registered reset is itself random at the start of a simulation, so the
  // checks wait until a reset has acted. Only the checks read this flop, and
  // synthesis drops it together with its initial value.
  logic reset_seen = 1'b0;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  logic outstanding;

  always_comb begin
    outstanding = modify_valid && modify.address == read_address;
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      if (entry_valid[e] && entry[e].address == read_address) begin
        outstanding = 1'b1;
      end
    end
  end

  assert property (@(posedge core_clk) disable iff (!rst_n || !reset_seen) read_valid |-> !outstanding);
  assert property (@(posedge core_clk) disable iff (!rst_n || !reset_seen) !(delta_valid && delta_full));
  assert property (@(posedge core_clk) disable iff (!rst_n || !reset_seen) !(generator_write && modify_valid));

endmodule
