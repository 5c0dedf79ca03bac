module cand_ingress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        enable,

  input  logic [63:0] s_cand_tdata,
  input  logic        s_cand_tvalid,
  input  logic        s_cand_tlast,
  output logic        s_cand_tready,

  output logic        alloc,
  input  logic [2:0]  alloc_slot,
  input  logic        slot_free_next,

  output logic        table_req,
  output logic [7:0]  table_index,
  input  logic        table_grant,
  input  logic [31:0] table_data,

  output logic        store_wr_en,
  output logic [2:0]  store_wr_slot,
  output logic [4:0]  store_wr_index,
  output logic [63:0] store_wr_data,

  output logic        event_stored,
  output logic [2:0]  event_slot,
  output logic [5:0]  event_count,

  output logic        patch_add,
  output logic [4:0]  patch_index,
  output logic [15:0] patch_pt,

  input  logic        median_ready,
  output logic        drop,
  output logic        busy
);

  // a beat's number is 32 for every beat past the 32nd
  typedef struct packed {
    logic [15:0] pt;
    logic [9:0]  eta;
    logic [9:0]  phi;
    logic [2:0]  kind;
    logic        last;
    logic [2:0]  slot;
    logic [5:0]  number;
  } beat_t;

  function automatic logic [7:0] table_entry(input logic [15:0] pt);
    logic [7:0] index;
    index = {4'd0, pt[3:0]};
    for (int position = 4; position < 16; position++) begin
      if (pt[position]) begin
        index = 8'(8 * (position - 2)) + {5'd0, pt[position-1 -: 3]};
      end
    end
    return index;
  endfunction

  logic        ready_q;
  logic        accept;
  logic        port_first;
  logic [5:0]  port_count;
  logic [2:0]  port_slot;
  logic        first_next;
  beat_t       incoming;

  logic        head_valid;
  beat_t       head;
  logic        skid_valid;
  beat_t       skid;
  logic        head_load;
  logic        skid_valid_next;
  logic        pop;
  logic        head_drop;
  logic        median_free;

  logic        sum_valid;
  beat_t       sum_beat;
  logic        write_valid;
  beat_t       write_beat;

  // port framing
  // the port's reset synchroniser forces tready low from the moment rst_n falls
  assign s_cand_tready = ready_q & port_rst_n;
  assign accept = s_cand_tvalid & s_cand_tready;
  assign alloc = accept & port_first;
  assign first_next = accept ? s_cand_tlast : port_first;

  assign incoming.pt = s_cand_tdata[15:0];
  assign incoming.eta = s_cand_tdata[25:16];
  assign incoming.phi = s_cand_tdata[35:26];
  assign incoming.kind = s_cand_tdata[38:36];
  assign incoming.last = s_cand_tlast;
  assign incoming.slot = port_first ? alloc_slot : port_slot;
  assign incoming.number = port_first ? 6'd0 : port_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_first <= 1'b1;
      port_count <= '0;
    end else if (accept) begin
      port_first <= s_cand_tlast;
      port_count <= incoming.number[5] ? incoming.number : incoming.number + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (alloc) begin
      port_slot <= alloc_slot;
    end
  end

  // skid buffer
  // tready is registered and predicts whether the next beat opens an event and finds a free slot
  assign head_load = !head_valid | pop;
  assign skid_valid_next = skid_valid ? !head_load : accept & !head_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      ready_q <= !skid_valid_next & (!first_next | (enable & slot_free_next));
      skid_valid <= skid_valid_next;
      if (head_load) begin
        head_valid <= skid_valid | accept;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head <= skid_valid ? skid : incoming;
    end
    if (accept & !head_load) begin
      skid <= incoming;
    end
  end

  // lookup issue
  // a beat waits while the merge controller holds the table, or, if it closes the event, while the median unit is busy
  assign head_drop = head.number[5];
  assign median_free = median_ready & !(sum_valid & sum_beat.last) & !(write_valid & write_beat.last);
  assign pop = head_valid & (table_grant | head_drop) & (median_free | !head.last);
  assign table_req = pop & !head_drop;
  assign table_index = table_entry(head.pt);
  assign drop = pop & head_drop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      sum_valid <= pop;
      write_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    sum_beat <= head;
    write_beat <= sum_beat;
  end

  // patch sum
  assign patch_add = sum_valid & !sum_beat.number[5];
  assign patch_index = {sum_beat.eta[9:8] ^ 2'b10, sum_beat.phi[9:7] ^ 3'b100};
  assign patch_pt = sum_beat.pt;

  // store write, with the pair scale that the lookup returned
  assign store_wr_en = write_valid & !write_beat.number[5];
  assign store_wr_slot = write_beat.slot;
  assign store_wr_index = write_beat.number[4:0];
  assign store_wr_data = {9'd0, table_data[31:16], write_beat.kind, write_beat.phi, write_beat.eta, write_beat.pt};

  // event close, which also copies the patch sums
  assign event_stored = write_valid & write_beat.last;
  assign event_slot = write_beat.slot;
  assign event_count = write_beat.number[5] ? 6'd32 : write_beat.number + 6'd1;

  assign busy = !port_first | head_valid | skid_valid | sum_valid | write_valid;

endmodule
