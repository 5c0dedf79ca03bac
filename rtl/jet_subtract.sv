module jet_subtract #(
  parameter int DEPTH = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         scan_en,

  input  logic         jet_valid,
  output logic         jet_ready,
  input  logic [20:0]  jet_pt,
  input  logic [9:0]   jet_eta,
  input  logic [9:0]   jet_phi,
  input  logic [5:0]   jet_area,
  input  logic         jet_last,
  input  logic [20:0]  jet_density,
  input  logic [5:0]   jet_count,
  input  logic [15:0]  jet_leading,

  input  logic [191:0] factors,

  output logic [63:0]  m_jet_tdata,
  output logic         m_jet_tvalid,
  output logic         m_jet_tlast,
  input  logic         m_jet_tready,

  output logic         busy,
  output logic         saturated
);

  localparam int POINTER = $clog2(DEPTH);

  typedef struct packed {
    logic [15:0] leading;
    logic [5:0]  count;
    logic [5:0]  area;
    logic [9:0]  phi;
    logic [9:0]  eta;
    logic [15:0] pt;
    logic        last;
  } beat_t;

  logic                accept;
  logic                taken_valid;
  logic [20:0]         taken_pt;
  logic [9:0]          taken_eta;
  logic [9:0]          taken_phi;
  logic [5:0]          taken_area;
  logic                taken_last;
  logic [20:0]         taken_density;
  logic [5:0]          taken_count;
  logic [15:0]         taken_leading;

  logic                product_valid;
  logic [26:0]         product;
  logic [20:0]         product_pt;
  logic [9:0]          product_eta;
  logic [9:0]          product_phi;
  logic [5:0]          product_area;
  logic                product_last;
  logic [5:0]          product_count;
  logic [15:0]         product_leading;

  logic [27:0]         difference;
  logic [20:0]         subtracted;
  logic [3:0]          eta_bin;
  logic [11:0]         factor;

  logic                operand_valid;
  logic                operand_clk;
  logic [20:0]         operand_pt;
  logic [11:0]         operand_factor;
  logic [9:0]          operand_eta;
  logic [9:0]          operand_phi;
  logic [5:0]          operand_area;
  logic                operand_last;
  logic [5:0]          operand_count;
  logic [15:0]         operand_leading;

  logic                scaled_valid;
  logic                scaled_clk;
  logic [32:0]         scaled_product;
  logic [9:0]          scaled_eta;
  logic [9:0]          scaled_phi;
  logic [5:0]          scaled_area;
  logic                scaled_last;
  logic [5:0]          scaled_count;
  logic [15:0]         scaled_leading;
  logic                clipped;

  beat_t               result;
  beat_t               entry [DEPTH];
  logic [POINTER-1:0]  write_pointer;
  logic [POINTER-1:0]  read_pointer;
  logic [POINTER:0]    fifo_count;
  logic [POINTER:0]    held;
  logic                pop_taken;
  logic                pop_kept;
  logic [POINTER:0]    held_taken;
  logic [POINTER:0]    held_kept;
  logic [POINTER:0]    count_taken;
  logic [POINTER:0]    count_kept;
  logic                fifo_pop;
  beat_t               fifo_head;
  logic                out_valid;
  logic                out_last;
  logic [63:0]         out_fields;

  // capture at the handshake
  assign accept = jet_valid & jet_ready;

  always_ff @(posedge clk) begin
    if (accept) begin
      taken_pt <= jet_pt;
      taken_eta <= jet_eta;
      taken_phi <= jet_phi;
      taken_area <= jet_area;
      taken_last <= jet_last;
      taken_density <= jet_density;
      taken_count <= jet_count;
      taken_leading <= jet_leading;
    end
  end

  // density times area
  always_ff @(posedge clk) begin
    product <= taken_density * taken_area;
    product_pt <= taken_pt;
    product_eta <= taken_eta;
    product_phi <= taken_phi;
    product_area <= taken_area;
    product_last <= taken_last;
    product_count <= taken_count;
    product_leading <= taken_leading;
  end

  // subtraction, clamped at zero
  assign difference = {7'd0, product_pt} - {1'b0, product};
  assign subtracted = difference[27] ? '0 : difference[20:0];

  // response factor of the eta bin, taken as the jet enters the multiplier
  assign eta_bin = product_eta[9:6] ^ 4'b1000;
  assign factor = factors[12*eta_bin +: 12];

  // multiplier, first stage
  clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand_pt <= subtracted;
    operand_factor <= factor;
    operand_eta <= product_eta;
    operand_phi <= product_phi;
    operand_area <= product_area;
    operand_last <= product_last;
    operand_count <= product_count;
    operand_leading <= product_leading;
  end

  // multiplier, second stage: product rounded half up
  clock_gate u_scaled_gate (
    .clk         (clk),
    .enable      (operand_valid),
    .test_enable (scan_en),
    .gated_clk   (scaled_clk)
  );

  always_ff @(posedge scaled_clk) begin
    scaled_product <= operand_pt * operand_factor + 33'd512;
    scaled_eta <= operand_eta;
    scaled_phi <= operand_phi;
    scaled_area <= operand_area;
    scaled_last <= operand_last;
    scaled_count <= operand_count;
    scaled_leading <= operand_leading;
  end

  // ten fraction bits dropped, saturated at 16 bits
  assign clipped = scaled_product[32:26] != '0;

  always_comb begin
    result.leading = scaled_leading;
    result.count = scaled_count;
    result.area = scaled_area;
    result.phi = scaled_phi;
    result.eta = scaled_eta;
    result.last = scaled_last;
    if (clipped) begin
      result.pt = '1;
    end else begin
      result.pt = scaled_product[25:10];
    end
  end

  // jet fifo, one clock gate an entry
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
    logic  entry_clk;
    beat_t value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (scaled_valid & (write_pointer == POINTER'(slot))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= result;
    end

    assign entry[slot] = value;
  end

  assign fifo_head = entry[read_pointer];

  // held counts the jets between the handshake and the output register and keeps the fifo from overflowing
  // both outcomes of the sorter's cycle are counted ahead, and the late m_jet_tready only selects one
  assign pop_taken = fifo_count != '0;
  assign pop_kept = pop_taken & !out_valid;
  assign fifo_pop = m_jet_tready ? pop_taken : pop_kept;
  assign held_taken = held + {{POINTER{1'b0}}, accept} - {{POINTER{1'b0}}, pop_taken};
  assign held_kept = held + {{POINTER{1'b0}}, accept} - {{POINTER{1'b0}}, pop_kept};
  assign count_taken = fifo_count + {{POINTER{1'b0}}, scaled_valid} - {{POINTER{1'b0}}, pop_taken};
  assign count_kept = fifo_count + {{POINTER{1'b0}}, scaled_valid} - {{POINTER{1'b0}}, pop_kept};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_valid <= 1'b0;
      product_valid <= 1'b0;
      operand_valid <= 1'b0;
      scaled_valid <= 1'b0;
      write_pointer <= '0;
      read_pointer <= '0;
      fifo_count <= '0;
      held <= '0;
      jet_ready <= 1'b0;
      saturated <= 1'b0;
    end else begin
      taken_valid <= accept;
      product_valid <= taken_valid;
      operand_valid <= product_valid;
      scaled_valid <= operand_valid;
      if (scaled_valid) begin
        write_pointer <= write_pointer + POINTER'(1);
      end
      if (fifo_pop) begin
        read_pointer <= read_pointer + POINTER'(1);
      end
      fifo_count <= m_jet_tready ? count_taken : count_kept;
      held <= m_jet_tready ? held_taken : held_kept;
      jet_ready <= m_jet_tready ? held_taken < (POINTER+1)'(DEPTH) : held_kept < (POINTER+1)'(DEPTH);
      saturated <= scaled_valid & clipped;
    end
  end

  // stream master
  // tlast has a reset too, to keep every control output known after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_last <= 1'b0;
    end else if (fifo_pop) begin
      out_valid <= 1'b1;
      out_last <= fifo_head.last;
    end else if (m_jet_tready) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_pop) begin
      out_fields <= {fifo_head.leading, fifo_head.count, fifo_head.area, fifo_head.phi, fifo_head.eta, fifo_head.pt};
    end
  end

  assign m_jet_tvalid = out_valid & port_rst_n;
  assign m_jet_tlast = out_last;
  assign m_jet_tdata = out_fields;
  assign busy = held != '0 | out_valid;

endmodule
