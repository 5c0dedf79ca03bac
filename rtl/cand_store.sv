module cand_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        alloc,
  output logic [2:0]  alloc_slot,
  output logic        slot_free_next,

  input  logic        wr_en,
  input  logic [2:0]  wr_slot,
  input  logic [4:0]  wr_index,
  input  logic [63:0] wr_data,

  input  logic        event_stored,
  input  logic [2:0]  event_slot,
  input  logic [5:0]  event_count,
  input  logic        density_done,

  output logic        ready_valid,
  output logic [2:0]  ready_slot,
  output logic [5:0]  ready_count,
  input  logic        ready_take,

  input  logic        store_rd_en,
  input  logic [2:0]  store_rd_slot,
  input  logic [3:0]  store_rd_pair,
  output logic [63:0] store_rd_even,
  output logic [63:0] store_rd_odd,

  input  logic        slot_release,
  input  logic [2:0]  release_slot,

  output logic [3:0]  stored
);

  logic [3:0]  held;
  logic [3:0]  held_next;
  logic [3:0]  ready_events;
  logic [2:0]  take_slot;
  logic [5:0]  slot_count [8];
  logic [2:0]  oldest_slot;
  logic [63:0] even_rd_data;
  logic [63:0] odd_rd_data;

  // slot ring
  // slots are allocated, made ready, taken and released in arrival order, which makes them a ring
  assign held_next = held + {3'd0, alloc} - {3'd0, slot_release};
  assign slot_free_next = !held_next[3];
  assign oldest_slot = alloc_slot - held[2:0];
  assign stored = held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= '0;
      alloc_slot <= '0;
    end else begin
      held <= held_next;
      if (alloc) begin
        alloc_slot <= alloc_slot + 3'd1;
      end
    end
  end

  // ready queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_events <= '0;
      take_slot <= '0;
    end else begin
      ready_events <= ready_events + {3'd0, density_done} - {3'd0, ready_take};
      if (ready_take) begin
        take_slot <= take_slot + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (event_stored) begin
      slot_count[event_slot] <= event_count;
    end
  end

  assign ready_valid = ready_events != 4'd0;
  assign ready_slot = take_slot;
  assign ready_count = slot_count[take_slot];

  // banks by candidate parity
  sram_store u_even_bank (
    .clk         (clk),
    .test_enable (scan_en),
    .wr_en   (wr_en & !wr_index[0]),
    .wr_addr ({wr_slot, wr_index[4:1]}),
    .wr_data (wr_data),
    .rd_en   (store_rd_en),
    .rd_addr ({store_rd_slot, store_rd_pair}),
    .rd_data (even_rd_data)
  );

  sram_store u_odd_bank (
    .clk         (clk),
    .test_enable (scan_en),
    .wr_en   (wr_en & wr_index[0]),
    .wr_addr ({wr_slot, wr_index[4:1]}),
    .wr_data (wr_data),
    .rd_en   (store_rd_en),
    .rd_addr ({store_rd_slot, store_rd_pair}),
    .rd_data (odd_rd_data)
  );

  // read registers, loaded every cycle since the banks hold their outputs
  always_ff @(posedge clk) begin
    store_rd_even <= even_rd_data;
    store_rd_odd <= odd_rd_data;
  end

  // ordering checks
  always @(posedge clk) begin
    if (rst_n && slot_release) begin
      assert (release_slot == oldest_slot);
    end
    if (rst_n && ready_take) begin
      assert (ready_valid);
    end
  end

endmodule
