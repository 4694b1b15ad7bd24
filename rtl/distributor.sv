module distributor
  import cgra_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [31:0] dfe_in_data,
  input  logic [2:0] dfe_in_tag,
  input  logic dfe_in_valid,
  input  logic boundary,
  input  logic [N_TILES-1:0] start,
  input  logic [N_TILES-1:0] running,
  input  logic [N_TILES-1:0] smp_pop,
  output logic [N_TILES-1:0] smp_valid,
  output logic [N_TILES-1:0] smp_slot,
  output logic [N_TILES-1:0][31:0] smp_data,
  output logic [N_TILES-1:0] overflow
);

  localparam int COLUMNS = N_TILES / 2;
  localparam int CREDITS = 4;
  localparam int BUFFER_DEPTH = 16;

  typedef enum logic [1:0] {
    D_OFF,
    D_HUNT,
    D_PASS
  } mode_t;

  // DFE input register
  logic [31:0] in_data;
  logic [2:0] in_tag;
  logic in_valid;

  // in_valid is left without a reset to keep a gate out of the 660 ps input path. The
  // west stage behind it is reset instead.
  always_ff @(posedge clk) begin
    in_data <= dfe_in_data;
    in_tag <= dfe_in_tag;
    in_valid <= dfe_in_valid;
  end

  // slot-start marking at the west end
  // the boundary is retimed by one cycle so that it lines up with the sample that was
  // at the pins in timer cycle 0
  logic boundary_west;
  logic pending;
  logic [N_TILES-1:0] mark;
  logic pending_now;
  logic open_round;
  logic [N_TILES-1:0] mark_now;
  logic [N_TILES-1:0] tag_hit;
  logic [N_TILES-1:0] stale;
  logic [N_TILES-1:0] stale_now;
  logic [31:0] west_data;
  logic [2:0] west_tag;
  logic west_valid;
  logic west_slot;
  logic west_fresh;

  assign pending_now = pending || boundary_west;
  assign open_round = in_valid && in_tag == 3'd0 && pending_now;
  assign mark_now = open_round ? '1 : mark;
  assign tag_hit = in_valid ? N_TILES'(1) << in_tag : '0;

  // A tile starts in the cycle after the boundary, with boundary_west. A mark that is
  // still set then was set by a round opened before that boundary: it is stale for
  // the started tile until its tag's next sample takes it, or until a new round sets
  // every mark again. A stale mark still gives its sample the slot bit, for running
  // tiles, but a started tile begins only at a fresh one.
  assign stale_now = open_round ? '0 : stale | (mark & start);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      boundary_west <= 1'b0;
      pending <= 1'b0;
      mark <= '0;
      stale <= '0;
      west_valid <= 1'b0;
      west_slot <= 1'b0;
      west_fresh <= 1'b0;
    end else begin
      boundary_west <= boundary;
      pending <= pending_now && !open_round;
      mark <= mark_now & ~tag_hit;
      stale <= stale_now & ~tag_hit;
      west_valid <= in_valid;
      west_slot <= in_valid && mark_now[in_tag];
      west_fresh <= in_valid && mark_now[in_tag] && !stale_now[in_tag];
    end
  end

  always_ff @(posedge clk) begin
    west_data <= in_data;
    west_tag <= in_tag;
  end

  // spine centre
  logic [31:0] centre_data;
  logic [2:0] centre_tag;
  logic centre_valid;
  logic centre_slot;
  logic centre_fresh;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      centre_valid <= 1'b0;
    end else begin
      centre_valid <= west_valid;
    end
  end

  always_ff @(posedge clk) begin
    centre_data <= west_data;
    centre_tag <= west_tag;
    centre_slot <= west_slot;
    centre_fresh <= west_fresh;
  end

  // column stage, sorted by tag
  logic [COLUMNS-1:0][31:0] column_data;
  logic [COLUMNS-1:0] column_slot;
  logic [COLUMNS-1:0] column_fresh;
  logic [N_TILES-1:0] column_valid;
  logic [N_TILES-1:0] column_start;
  logic [N_TILES-1:0] column_settle;
  logic [N_TILES-1:0] column_running;

  always_ff @(posedge clk) begin
    for (int c = 0; c < COLUMNS; c++) begin
      column_data[c] <= centre_data;
      column_slot[c] <= centre_slot;
      column_fresh[c] <= centre_fresh;
    end
  end

  // The samples in the column and centre stages when a start reaches the column stage
  // left the west end before the start did, and came to the pins before the boundary;
  // a started tile takes neither (column_start and the cycle after it, column_settle).
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_valid <= '0;
      column_start <= '0;
      column_settle <= '0;
      column_running <= '0;
    end else begin
      for (int t = 0; t < N_TILES; t++) begin
        column_valid[t] <= centre_valid && centre_tag == 3'(t);
      end
      column_start <= start;
      column_settle <= column_start;
      column_running <= running;
    end
  end

  // elastic buffer and delivery per tile
  for (genvar t = 0; t < N_TILES; t++) begin : g_tile
    localparam int C = t % COLUMNS;

    mode_t mode;
    logic marked;
    logic accept;
    logic flush;
    logic push;
    logic send;
    logic empty;
    logic full;
    logic [32:0] head;
    logic [2:0] credits;

    assign marked = column_valid[t] && column_slot[C] && column_fresh[C] && !column_settle[t];
    assign flush = column_start[t] || mode == D_OFF;
    assign accept = !column_start[t] && ((mode == D_PASS && column_valid[t]) || (mode == D_HUNT && marked));
    assign push = accept && column_running[t];
    assign send = mode == D_PASS && !column_start[t] && !empty && credits != '0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        mode <= D_OFF;
      end else if (column_start[t]) begin
        mode <= D_HUNT;
      end else if (!column_running[t]) begin
        mode <= D_OFF;
      end else if (mode == D_HUNT && marked) begin
        mode <= D_PASS;
      end
    end

    sync_fifo #(
      .WIDTH(33),
      .DEPTH(BUFFER_DEPTH)
    ) u_buffer (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .flush(flush),
      .push(push),
      .push_data({column_slot[C], column_data[C]}),
      .pop(send),
      .head(head),
      .empty(empty),
      .full(full)
    );

    // credits, restored at every start
    always_ff @(posedge clk) begin
      if (!rst_n || flush) begin
        credits <= 3'(CREDITS);
      end else begin
        credits <= credits - 3'(send) + 3'(smp_pop[t]);
      end
    end

    // delivery register by the tile pins
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        smp_valid[t] <= 1'b0;
        overflow[t] <= 1'b0;
      end else begin
        smp_valid[t] <= send;
        overflow[t] <= push && full && !flush;
      end
    end

    always_ff @(posedge clk) begin
      smp_slot[t] <= head[32];
      smp_data[t] <= head[31:0];
    end
  end

endmodule
