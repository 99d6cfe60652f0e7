// BALATON-EVR trigger engine, top level
module balaton_evr #(
  parameter int SLICES = 9
) (
  input  logic                   clk_rx,
  input  logic                   rx_rst_n,
  input  logic [15:0]            rx_data,
  input  logic [1:0]             rx_k,

  input  logic                   clk_evt,
  input  logic                   evt_rst_n,
  input  logic                   evt_pll_locked,

  input  logic                   clk_ring,
  input  logic                   ring_rst_n,
  input  logic [7:0]             ring_in_data,
  input  logic                   ring_in_valid,
  output logic [7:0]             ring_out_data,
  output logic                   ring_out_valid,

  input  logic [7:0]             ilk_permit,

  output logic [8*SLICES-1:0]    trig_pulse,
  output logic [6*8*SLICES-1:0]  trig_code,

  input  logic                   scan_clk,
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [1:0]             test_domain,
  input  logic [15:0]            scan_in,
  output logic [15:0]            scan_out
);

  localparam int CHANNELS = 8 * SLICES;

  // Scan chains are stitched in the layout flow
  assign scan_out = '0;

  // Clock controllers
  logic rx_clock;
  logic evt_clock;
  logic ring_clock;

  evr_clock_ctrl #(
    .DOMAIN (1)
  ) u_clkctl_rx (
    .fast_clk    (clk_rx),
    .scan_clk    (scan_clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .test_domain (test_domain),
    .clk_out     (rx_clock)
  );

  evr_clock_ctrl #(
    .DOMAIN (2)
  ) u_clkctl_evt (
    .fast_clk    (clk_evt),
    .scan_clk    (scan_clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .test_domain (test_domain),
    .clk_out     (evt_clock)
  );

  evr_ring_clock_mux u_clkmux_ring (
    .clk_ring    (clk_ring),
    .scan_clk    (scan_clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .test_domain (test_domain),
    .clk_out     (ring_clock)
  );

  // Reset synchronizers
  logic rx_reset_n;
  logic evt_reset_n;
  logic ring_reset_n;

  evr_reset_sync u_rstsync_rx (
    .clk       (rx_clock),
    .rst_n_in  (rx_rst_n),
    .test_mode (test_mode),
    .rst_n     (rx_reset_n)
  );

  evr_reset_sync u_rstsync_evt (
    .clk       (evt_clock),
    .rst_n_in  (evt_rst_n),
    .test_mode (test_mode),
    .rst_n     (evt_reset_n)
  );

  evr_reset_sync u_rstsync_ring (
    .clk       (ring_clock),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n     (ring_reset_n)
  );

  // Stream decoder and elastic buffer
  logic        link_up;
  logic        word_valid;
  logic [3:0]  word_tag;
  logic [15:0] word_data;

  evr_stream_decoder u_decoder (
    .clk        (rx_clock),
    .rst_n      (rx_reset_n),
    .rx_data    (rx_data),
    .rx_k       (rx_k),
    .link_up    (link_up),
    .word_valid (word_valid),
    .word_tag   (word_tag),
    .word_data  (word_data)
  );

  logic        evt_word_valid;
  logic [3:0]  evt_word_tag;
  logic [15:0] evt_word_data;
  logic [3:0]  eb_depth;
  logic        eb_running;
  logic        eb_restart;
  logic [4:0]  eb_fill;
  logic        link_up_sync;

  evr_elastic_buffer u_ebuf (
    .wr_clk       (rx_clock),
    .wr_rst_n     (rx_reset_n),
    .wr_valid     (word_valid),
    .wr_tag       (word_tag),
    .wr_data      (word_data),
    .wr_link_up   (link_up),
    .rd_clk       (evt_clock),
    .rd_rst_n     (evt_reset_n),
    .pll_locked   (evt_pll_locked),
    .depth        (eb_depth),
    .rd_valid     (evt_word_valid),
    .rd_tag       (evt_word_tag),
    .rd_data      (evt_word_data),
    .running      (eb_running),
    .restart      (eb_restart),
    .fill         (eb_fill),
    .link_up_sync (link_up_sync)
  );

  // Timebase
  logic        arm_request;
  logic        disarm_request;
  logic        orderer_empty;
  logic [1:0]  shot_state;
  logic        announced;
  logic [15:0] shot_number;
  logic [7:0]  start_code;
  logic [47:0] ts_start;
  logic        window_start;
  logic        message_error;
  logic        arm_accepted;
  logic        disarm_refused;

  // Window start distribution
  // Every slice, the orderer and the timebase itself get their own chain of
  // exactly two registers, so their window counts agree in every cycle. Index
  // SLICES is the orderer and SLICES + 1 the timebase. The chains are identical
  // on purpose and must not be merged, because each is placed by its consumer.
  logic [SLICES+1:0] window_start_delay1;
  logic [SLICES+1:0] window_start_delay2;

  always_ff @(posedge evt_clock or negedge evt_reset_n) begin
    if (!evt_reset_n) begin
      window_start_delay1 <= '0;
      window_start_delay2 <= '0;
    end else begin
      window_start_delay1 <= {(SLICES + 2){window_start}};
      window_start_delay2 <= window_start_delay1;
    end
  end

  evr_timebase u_timebase (
    .clk             (evt_clock),
    .rst_n           (evt_reset_n),
    .word_valid      (evt_word_valid),
    .word_tag        (evt_word_tag),
    .word_data       (evt_word_data),
    .arm             (arm_request),
    .disarm          (disarm_request),
    .orderer_empty   (orderer_empty),
    .window_start_in (window_start_delay2[SLICES+1]),
    .state           (shot_state),
    .announced       (announced),
    .shot_number     (shot_number),
    .start_code      (start_code),
    .timestamp       (),
    .ts_start        (ts_start),
    .window_start    (window_start),
    .message_error   (message_error),
    .arm_accepted    (arm_accepted),
    .disarm_refused  (disarm_refused),
    .window_count    ()
  );

  // Interlock gate
  logic [7:0] permit_now;
  logic [7:0] permit_decision;

  evr_interlock_gate u_interlock (
    .clk             (evt_clock),
    .rst_n           (evt_reset_n),
    .ilk_permit      (ilk_permit),
    .permit_now      (permit_now),
    .permit_decision (permit_decision)
  );

  // Ring access to the slice SRAMs
  // One register stage between the register file in the south band and the
  // slice SRAMs spread over the die. The register file waits for it. Only the
  // enables are reset. A reset that reached the address or data before the
  // SRAM's write edge, and the enable after it, would write the word at
  // another address, which survives the reset.
  logic [SLICES-1:0]    regfile_acc_en;
  logic                 regfile_acc_write;
  logic [8:0]           regfile_acc_addr;
  logic [31:0]          regfile_acc_wdata;
  logic [SLICES-1:0]    acc_en;
  logic                 acc_write;
  logic [8:0]           acc_addr;
  logic [31:0]          acc_wdata;

  always_ff @(posedge evt_clock or negedge evt_reset_n) begin
    if (!evt_reset_n) begin
      acc_en <= '0;
    end else begin
      acc_en <= regfile_acc_en;
    end
  end

  always_ff @(posedge evt_clock) begin
    acc_write <= regfile_acc_write;
    acc_addr  <= regfile_acc_addr;
    acc_wdata <= regfile_acc_wdata;
  end

  // Queue slices
  logic [32*SLICES-1:0] acc_rdata;
  logic [SLICES-1:0]    cfg_write;
  logic [2:0]           cfg_channel;
  logic [21:0]          cfg_wdata;
  logic [22*SLICES-1:0] cfg_rdata;
  logic [CHANNELS-1:0]  ch_fire;
  logic [6*CHANNELS-1:0] ch_code;
  logic [5*CHANNELS-1:0] ch_delay;
  logic [8*CHANNELS-1:0] ch_width;
  logic [3*CHANNELS-1:0] ch_class;
  logic [SLICES-1:0]    rec_valid;
  logic [6*SLICES-1:0]  rec_vernier;
  logic [8*SLICES-1:0]  rec_fired;
  logic [8*SLICES-1:0]  rec_supp_permit;
  logic [8*SLICES-1:0]  rec_supp_overlap;
  logic [SLICES-1:0]    order_error;

  for (genvar s = 0; s < SLICES; s++) begin : gen_slice
    evr_queue_slice #(
      .SLICE (s)
    ) u_slice (
      .clk              (evt_clock),
      .rst_n            (evt_reset_n),
      .arm              (arm_accepted),
      .window_start_in  (window_start_delay2[s]),
      .permit_decision  (permit_decision),
      .acc_en           (acc_en[s]),
      .acc_write        (acc_write),
      .acc_addr         (acc_addr),
      .acc_wdata        (acc_wdata),
      .acc_rdata        (acc_rdata[32*s+:32]),
      .cfg_write        (cfg_write[s]),
      .cfg_channel      (cfg_channel),
      .cfg_wdata        (cfg_wdata),
      .cfg_rdata        (cfg_rdata[22*s+:22]),
      .ch_fire          (ch_fire[8*s+:8]),
      .ch_code          (ch_code[48*s+:48]),
      .ch_delay         (ch_delay[40*s+:40]),
      .ch_width         (ch_width[64*s+:64]),
      .ch_class         (ch_class[24*s+:24]),
      .rec_valid        (rec_valid[s]),
      .rec_vernier      (rec_vernier[6*s+:6]),
      .rec_fired        (rec_fired[8*s+:8]),
      .rec_supp_permit  (rec_supp_permit[8*s+:8]),
      .rec_supp_overlap (rec_supp_overlap[8*s+:8]),
      .order_error      (order_error[s])
    );
  end

  // Trigger channels
  // Channel c is lane c % 8 of slice c / 8, which is bit c of the flat buses.
  logic [CHANNELS-1:0] cut;

  for (genvar c = 0; c < CHANNELS; c++) begin : gen_chan
    evr_trigger_channel u_channel (
      .clk        (evt_clock),
      .rst_n      (evt_reset_n),
      .fire       (ch_fire[c]),
      .code       (ch_code[6*c+:6]),
      .delay      (ch_delay[5*c+:5]),
      .width      (ch_width[8*c+:8]),
      .klass      (ch_class[3*c+:3]),
      .permit_now (permit_now),
      .trig_pulse (trig_pulse[c]),
      .trig_code  (trig_code[6*c+:6]),
      .cut        (cut[c])
    );
  end

  // Event orderer and shot log
  logic        log_en;
  logic [8:0]  log_addr;
  logic [63:0] log_wdata;
  logic [10:0] log_count;
  logic [15:0] fired_drop;
  logic [15:0] cut_drop;
  logic [31:0] busy_cycles;
  logic        log_full;

  evr_event_orderer #(
    .SLICES (SLICES)
  ) u_orderer (
    .clk              (evt_clock),
    .rst_n            (evt_reset_n),
    .arm              (arm_accepted),
    .window_start_in  (window_start_delay2[SLICES]),
    .shot_low         (shot_number[10:0]),
    .rec_valid        (rec_valid),
    .rec_vernier      (rec_vernier),
    .rec_fired        (rec_fired),
    .rec_supp_permit  (rec_supp_permit),
    .rec_supp_overlap (rec_supp_overlap),
    .cut              (cut),
    .log_en           (log_en),
    .log_addr         (log_addr),
    .log_wdata        (log_wdata),
    .log_count        (log_count),
    .fired_drop       (fired_drop),
    .cut_drop         (cut_drop),
    .busy_cycles      (busy_cycles),
    .log_full         (log_full),
    .empty            (orderer_empty)
  );

  logic        log_rd_en;
  logic [8:0]  log_rd_addr;
  logic [63:0] log_rd_data;

  evr_sram u_log_lo (
    .clk      (evt_clock),
    .p0_en    (log_en),
    .p0_write (1'b1),
    .p0_wmask (4'hF),
    .p0_addr  (log_addr),
    .p0_wdata (log_wdata[31:0]),
    .p0_rdata (),
    .p1_en    (log_rd_en),
    .p1_addr  (log_rd_addr),
    .p1_rdata (log_rd_data[31:0])
  );

  evr_sram u_log_hi (
    .clk      (evt_clock),
    .p0_en    (log_en),
    .p0_write (1'b1),
    .p0_wmask (4'hF),
    .p0_addr  (log_addr),
    .p0_wdata (log_wdata[63:32]),
    .p0_rdata (),
    .p1_en    (log_rd_en),
    .p1_addr  (log_rd_addr),
    .p1_rdata (log_rd_data[63:32])
  );

  // Register ring node and register file
  logic        req;
  logic        req_write;
  logic [15:0] req_addr;
  logic [31:0] req_wdata;
  logic        ack;
  logic [31:0] ack_rdata;
  logic        ack_error;
  logic        evt_alive;

  evr_ring_node u_ring (
    .clk            (ring_clock),
    .rst_n          (ring_reset_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .req            (req),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .ack            (ack),
    .ack_rdata      (ack_rdata),
    .ack_error      (ack_error),
    .evt_alive      (evt_alive)
  );

  evr_register_file #(
    .SLICES (SLICES)
  ) u_regfile (
    .clk            (evt_clock),
    .rst_n          (evt_reset_n),
    .req            (req),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .ack            (ack),
    .ack_rdata      (ack_rdata),
    .ack_error      (ack_error),
    .evt_alive      (evt_alive),
    .arm            (arm_request),
    .disarm         (disarm_request),
    .state          (shot_state),
    .announced      (announced),
    .shot_number    (shot_number),
    .start_code     (start_code),
    .ts_start       (ts_start),
    .message_error  (message_error),
    .arm_accepted   (arm_accepted),
    .disarm_refused (disarm_refused),
    .acc_en         (regfile_acc_en),
    .acc_write      (regfile_acc_write),
    .acc_addr       (regfile_acc_addr),
    .acc_wdata      (regfile_acc_wdata),
    .acc_rdata      (acc_rdata),
    .cfg_write      (cfg_write),
    .cfg_channel    (cfg_channel),
    .cfg_wdata      (cfg_wdata),
    .cfg_rdata      (cfg_rdata),
    .log_rd_en      (log_rd_en),
    .log_rd_addr    (log_rd_addr),
    .log_rd_data    (log_rd_data),
    .log_count      (log_count),
    .fired_drop     (fired_drop),
    .cut_drop       (cut_drop),
    .busy_cycles    (busy_cycles),
    .log_full       (log_full),
    .orderer_empty  (orderer_empty),
    .order_error    (order_error),
    .eb_running     (eb_running),
    .eb_restart     (eb_restart),
    .eb_fill        (eb_fill),
    .link_up_sync   (link_up_sync),
    .permit_now     (permit_now),
    .eb_depth       (eb_depth)
  );

endmodule
