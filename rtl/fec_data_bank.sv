// Window data bank with its bit flip queue, read-modify-write unit and port arbitration.
module fec_data_bank #(
  parameter int QUEUE_DEPTH = 4
) (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        output_read,
  input  logic [6:0]  output_address,
  output logic [63:0] read_data,
  input  logic        input_write,
  input  logic [6:0]  input_address,
  input  logic [63:0] input_data,
  input  logic        input_write_next,
  input  logic        flip_valid,
  input  logic [3:0]  flip_slot,
  input  logic [4:0]  flip_word,
  input  logic [5:0]  flip_bit,
  input  logic [3:0]  flip_tag,
  input  logic        flip_generation,
  output logic        flip_full,
  input  logic [15:0] slot_unread,
  input  logic [15:0] slot_generation,
  input  logic        read_overlap,
  input  logic [3:0]  read_slot,
  input  logic [4:0]  read_word,
  output logic        flip_landed,
  output logic        flip_dropped,
  output logic [15:0] busy
);

  localparam int POINTER_WIDTH = $clog2(QUEUE_DEPTH);

  typedef struct packed {
    logic [3:0] slot;
    logic [4:0] word;
    logic [5:0] bit_index;
    logic [3:0] tag;
    logic       generation;
  } flip_t;

  // FLIP QUEUE
  logic [QUEUE_DEPTH-1:0]        entry_valid;
  flip_t                         entry [QUEUE_DEPTH];
  logic [POINTER_WIDTH-1:0]      push_pointer;
  logic [POINTER_WIDTH-1:0]      pop_pointer;
  logic [POINTER_WIDTH:0]        queue_count;
  flip_t                         head;
  logic                          head_valid;
  logic                          pop;

  assign head = entry[pop_pointer];
  assign head_valid = entry_valid[pop_pointer];

  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_entry
    logic   entry_clk;
    flip_t  stored;

    fec_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (flip_valid && push_pointer == POINTER_WIDTH'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= {flip_slot, flip_word, flip_bit, flip_tag, flip_generation};
    end

    assign entry[e] = stored;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      push_pointer <= '0;
      pop_pointer <= '0;
      queue_count <= '0;
      flip_full <= 1'b0;
    end else begin
      for (int e = 0; e < QUEUE_DEPTH; e++) begin
        if (flip_valid && push_pointer == POINTER_WIDTH'(e)) begin
          entry_valid[e] <= 1'b1;
        end else if (pop && pop_pointer == POINTER_WIDTH'(e)) begin
          entry_valid[e] <= 1'b0;
        end
      end
      if (flip_valid) begin
        push_pointer <= push_pointer + POINTER_WIDTH'(1);
      end
      if (pop) begin
        pop_pointer <= pop_pointer + POINTER_WIDTH'(1);
      end
      queue_count <= queue_count + (POINTER_WIDTH + 1)'(flip_valid) - (POINTER_WIDTH + 1)'(pop);
      flip_full <= !pop && (flip_full || (flip_valid && queue_count == (POINTER_WIDTH + 1)'(QUEUE_DEPTH - 1)));
    end
  end

  // READ STAGE
  // A flip reads only when the output leaves the read port free and the input
  // write leaves the write port free in the next cycle.
  assign pop = head_valid && !output_read && !input_write_next;

  // MODIFY STAGE
  logic        modify_valid;
  flip_t       modify;
  logic        modify_bypass;
  logic        late;
  logic [63:0] modify_base;
  logic [63:0] modify_result;
  logic [63:0] last_data;
  logic        last_clk;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      modify_valid <= 1'b0;
    end else begin
      modify_valid <= pop;
    end
  end

  always_ff @(posedge core_clk) begin
    modify <= head;
    modify_bypass <= flip_landed && {modify.slot, modify.word} == {head.slot, head.word};
  end

  // The word is late when the output has already read it, including a read on the
  // edge on which this write lands. A flip for an older block than the slot's
  // newest lands only while the output still reads that block, since the newest
  // block keeps the slot unread once the older one has left.
  logic read_here;
  logic newest;

  assign read_here = modify.slot == read_slot;
  assign newest = modify.generation == slot_generation[modify.slot];
  assign late = (read_here && modify.word < read_word)
                || (newest ? !slot_unread[modify.slot] : !(read_here && read_overlap));
  assign flip_landed = modify_valid && !late;
  assign flip_dropped = modify_valid && late;
  assign modify_base = modify_bypass ? last_data : read_data;
  assign modify_result = modify_base ^ (64'd1 << modify.bit_index);

  fec_clock_gate u_last_gate (
    .clk         (core_clk),
    .enable      (flip_landed),
    .test_enable (scan_en),
    .gated_clk   (last_clk)
  );

  always_ff @(posedge last_clk) begin
    last_data <= modify_result;
  end

  // MEMORY PORTS
  logic       ram_read_enable;
  logic [6:0] ram_read_address;
  logic       ram_write_enable;
  logic [6:0] ram_write_address;
  logic [63:0] ram_write_data;

  assign ram_read_enable = output_read || pop;
  assign ram_read_address = output_read ? output_address : {head.slot, head.word[4:2]};
  assign ram_write_enable = input_write || flip_landed;
  assign ram_write_address = input_write ? input_address : {modify.slot, modify.word[4:2]};
  assign ram_write_data = input_write ? input_data : modify_result;

  fec_ram_128x64 u_ram (
    .clk           (core_clk),
    .read_enable   (ram_read_enable),
    .read_address  (ram_read_address),
    .read_data     (read_data),
    .write_enable  (ram_write_enable),
    .write_address (ram_write_address),
    .write_data    (ram_write_data)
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

  assert property (@(posedge core_clk) disable iff (!rst_n || !reset_seen) !(flip_valid && flip_full));
  assert property (@(posedge core_clk) disable iff (!rst_n || !reset_seen) !(input_write && modify_valid));

endmodule
