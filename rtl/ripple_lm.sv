// Eight-lane dual-edge lane merger and error logger.
module ripple_lm #(
  parameter int RECORDS_PER_CYCLE = 2
) (
  // PHY
  input  logic        clk_rx,
  input  logic        rst_rx_n,
  input  logic [23:0] rx_data_0,
  input  logic [23:0] rx_data_1,
  input  logic [23:0] rx_data_2,
  input  logic [23:0] rx_data_3,
  input  logic [23:0] rx_data_4,
  input  logic [23:0] rx_data_5,
  input  logic [23:0] rx_data_6,
  input  logic [23:0] rx_data_7,

  // LOG STREAM
  input  logic        clk_sys,
  input  logic        rst_sys_n,
  output logic [63:0] axis_tdata,
  output logic        axis_tvalid,
  output logic        axis_tlast,
  input  logic        axis_tready,

  // REGISTER RING
  input  logic        clk_ring,
  input  logic        rst_ring_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,

  // TEST
  input  logic        clk_scan,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        test_capture,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  import ripple_lm_pkg::*;

  localparam int R = RECORDS_PER_CYCLE;

  // CLOCKS AND RESETS
  logic                   rx_clk;
  logic                   sys_clk;
  logic                   ring_clk;
  logic                   rx_reset;
  logic                   sys_reset;
  logic                   ring_reset;
  logic                   sys_reset_gate;         // no test bypass
  logic                   ring_reset_gate;        // no test bypass
  logic                   node_out_valid;
  logic                   rx_in_reset;
  logic                   sys_in_reset;
  logic [1:0]             test_capture_select;

  // LANES
  logic [LANES-1:0][23:0] rx_data;
  logic [LANES-1:0][47:0] phys_word;
  logic [LANES-1:0]       phys_valid;
  logic [LANES-1:0]       phys_slip;
  logic [LANES-1:0]       deskew_error;
  logic [LANES-1:0][47:0] logical_word;
  logic [LANES-1:0]       logical_valid;
  logic [LANES-1:0]       logical_slip;
  logic [LANES-1:0]       locked;
  logic [LANES-1:0]       counted;
  logic [LANES-1:0][5:0]  error_count;
  logic [LANES-1:0][5:0]  first_position;
  logic [LANES-1:0]       event_valid;
  logic [LANES-1:0][1:0]  event_kind;
  logic [LANES-1:0][46:0] event_time;
  logic [TIME_BITS-1:0]   time_check;
  logic [TIME_BITS-1:0]   time_snap;
  logic [LANES-1:0]       record_valid;
  logic [LANES-1:0][63:0] record;
  logic [LANES-1:0][47:0] bits_snap;
  logic [LANES-1:0][47:0] errors_snap;

  // LANE SETTINGS
  logic [LANES-1:0][5:0]  skew;
  logic [LANES-1:0][2:0]  lane_map;
  logic [LANES-1:0][2:0]  order;
  logic [LANES-1:0][5:0]  threshold;
  logic [LANES-1:0]       enable;
  logic [LANES-1:0]       restart;
  logic [LANES-1:0]       moving;
  logic [LANES-1:0]       skew_written;
  logic                   snapshot;
  logic                   clear;
  logic [31:0]            lost_records;

  // CROSSING FIFOS AND LOG
  logic [R-1:0]           fifo_write;
  logic [R-1:0][63:0]     fifo_write_data;
  logic [R-1:0]           fifo_full;
  logic [R-1:0]           fifo_read;
  logic [R-1:0][63:0]     fifo_read_data;
  logic [R-1:0]           fifo_empty;
  logic [R-1:0]           fifo_write_side_reset;
  logic [R-1:0]           fifo_read_side_reset;
  logic [BANKS-1:0]       bank_write;
  logic [BANKS-1:0][7:0]  bank_write_addr;
  logic [BANKS-1:0][63:0] bank_write_data;
  logic [BANKS-1:0]       bank_read;
  logic [BANKS-1:0][7:0]  bank_read_addr;
  logic [BANKS-1:0][63:0] bank_read_data;
  logic [7:0]             packet;
  logic [10:0]            level;
  logic [31:0]            written;
  logic                   readout_tvalid;

  // REGISTER ACCESS
  logic                   rx_request;
  logic                   sys_request;
  logic                   access_write;
  logic [7:0]             access_addr;
  logic [31:0]            access_wdata;
  logic                   rx_done;
  logic [31:0]            rx_rdata;
  logic                   rx_error;
  logic                   sys_done;
  logic [31:0]            sys_rdata;
  logic                   sys_error;
  logic                   rx_access;
  logic                   rx_write;
  logic [7:0]             rx_addr;
  logic [31:0]            rx_wdata;
  logic [31:0]            rx_regs_rdata;
  logic                   rx_regs_error;
  logic                   sys_access;
  logic                   sys_write;
  logic [7:0]             sys_addr;
  logic [31:0]            sys_wdata;
  logic [31:0]            sys_regs_rdata;
  logic                   sys_regs_error;

  // CLOCK CONTROL
  occ u_occ_rx (
    .functional_clk (clk_rx),
    .clk_scan       (clk_scan),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .test_capture   (test_capture),
    .capture_select (test_capture_select[0]),
    .clk_out        (rx_clk)
  );

  occ u_occ_sys (
    .functional_clk (clk_sys),
    .clk_scan       (clk_scan),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .test_capture   (test_capture),
    .capture_select (test_capture_select[1]),
    .clk_out        (sys_clk)
  );

  clock_mux u_ring_mux (
    .clk_a    (clk_ring),
    .clk_b    (clk_scan),
    .select_b (test_mode),
    .clk_out  (ring_clk)
  );

  // RESET SYNCHRONIZERS
  reset_sync u_rst_rx (
    .clk          (rx_clk),
    .reset_n      (rst_rx_n),
    .test_mode    (test_mode),
    .reset        (rx_reset),
    .synchronized ()
  );

  reset_sync u_rst_sys (
    .clk          (sys_clk),
    .reset_n      (rst_sys_n),
    .test_mode    (test_mode),
    .reset        (sys_reset),
    .synchronized (sys_reset_gate)
  );

  reset_sync u_rst_ring (
    .clk          (ring_clk),
    .reset_n      (rst_ring_n),
    .test_mode    (test_mode),
    .reset        (ring_reset),
    .synchronized (ring_reset_gate)
  );

  // LANE PIPELINES
  assign rx_data = {rx_data_7, rx_data_6, rx_data_5, rx_data_4,
                    rx_data_3, rx_data_2, rx_data_1, rx_data_0};

  for (genvar p = 0; p < LANES; p++) begin : u_lane
    logic [47:0] captured_word;
    logic [47:0] deskewed_word;
    logic        deskewed_valid;

    rx_capture u_capture (
      .clk     (rx_clk),
      .rx_data (rx_data[p]),
      .word    (captured_word)
    );

    rx_deskew u_deskew (
      .clk          (rx_clk),
      .reset        (rx_reset),
      .word_in      (captured_word),
      .skew         (skew[p]),
      .restart      (skew_written[p]),
      .word_out     (deskewed_word),
      .word_valid   (deskewed_valid),
      .deskew_error (deskew_error[p])
    );

    rx_align u_align (
      .clk           (rx_clk),
      .reset         (rx_reset),
      .word_in       (deskewed_word),
      .word_valid_in (deskewed_valid),
      .slip          (phys_slip[p]),
      .lane_word     (phys_word[p]),
      .lane_valid    (phys_valid[p])
    );
  end

  lane_permute u_permute (
    .phys_word     (phys_word),
    .phys_valid    (phys_valid),
    .lane_map      (lane_map),
    .logical_slip  (logical_slip),
    .logical_word  (logical_word),
    .logical_valid (logical_valid),
    .phys_slip     (phys_slip)
  );

  // CHECK UNITS AND COUNTERS
  timestamp u_timestamp (
    .clk        (rx_clk),
    .reset      (rx_reset),
    .snapshot   (snapshot),
    .time_check (time_check),
    .time_snap  (time_snap)
  );

  for (genvar l = 0; l < LANES; l++) begin : u_check
    lane_check #(
      .LANE (l)
    ) u_unit (
      .clk            (rx_clk),
      .reset          (rx_reset),
      .word_in        (logical_word[l]),
      .valid_in       (logical_valid[l]),
      .timestamp_in   (time_check),
      .order          (order[l]),
      .threshold      (threshold[l]),
      .enable         (enable[l]),
      .restart        (restart[l]),
      .moving         (moving[l]),
      .slip           (logical_slip[l]),
      .locked         (locked[l]),
      .counted        (counted[l]),
      .error_count    (error_count[l]),
      .first_position (first_position[l]),
      .event_valid    (event_valid[l]),
      .event_kind     (event_kind[l]),
      .event_time     (event_time[l])
    );
  end

  for (genvar l = 0; l < LANES; l++) begin : u_counters
    lane_counters #(
      .LANE (l)
    ) u_unit (
      .clk            (rx_clk),
      .reset          (rx_reset),
      .test_enable    (scan_en),
      .counted        (counted[l]),
      .error_count    (error_count[l]),
      .first_position (first_position[l]),
      .event_valid    (event_valid[l]),
      .event_kind     (event_kind[l]),
      .event_time     (event_time[l]),
      .snapshot       (snapshot),
      .clear          (clear),
      .bits_snap      (bits_snap[l]),
      .errors_snap    (errors_snap[l]),
      .record_valid   (record_valid[l]),
      .record         (record[l])
    );
  end

  // RECORD MERGE AND CROSSING FIFOS
  // All FIFOs share both resets, so FIFO 0 stands for the write and read halves of all.
  record_merge #(
    .RECORDS_PER_CYCLE (R)
  ) u_merge (
    .clk          (rx_clk),
    .reset        (rx_reset),
    .stream_reset (fifo_write_side_reset[0]),
    .record_valid (record_valid),
    .record       (record),
    .fifo_full    (fifo_full),
    .clear        (clear),
    .fifo_write   (fifo_write),
    .fifo_data    (fifo_write_data),
    .lost_records (lost_records)
  );

  record_fifo u_fifo [R-1:0] (
    .write_clk        (rx_clk),
    .write_reset      (rx_reset),
    .write            (fifo_write),
    .write_data       (fifo_write_data),
    .full             (fifo_full),
    .read_clk         (sys_clk),
    .read_reset       (sys_reset),
    .read             (fifo_read),
    .read_data        (fifo_read_data),
    .empty            (fifo_empty),
    .write_side_reset (fifo_write_side_reset),
    .read_side_reset  (fifo_read_side_reset)
  );

  // LOG AND READ-OUT
  log_bank u_bank [BANKS-1:0] (
    .clk         (sys_clk),
    .reset       (sys_reset),
    .test_enable (scan_en),
    .write       (bank_write),
    .write_addr  (bank_write_addr),
    .write_data  (bank_write_data),
    .read        (bank_read),
    .read_addr   (bank_read_addr),
    .read_data   (bank_read_data)
  );

  log_readout #(
    .RECORDS_PER_CYCLE (R)
  ) u_readout (
    .clk             (sys_clk),
    .reset           (sys_reset),
    .stream_reset    (fifo_read_side_reset[0]),
    .fifo_empty      (fifo_empty),
    .fifo_data       (fifo_read_data),
    .fifo_read       (fifo_read),
    .bank_write      (bank_write),
    .bank_write_addr (bank_write_addr),
    .bank_write_data (bank_write_data),
    .bank_read       (bank_read),
    .bank_read_addr  (bank_read_addr),
    .bank_read_data  (bank_read_data),
    .packet          (packet),
    .level           (level),
    .written         (written),
    .axis_tdata      (axis_tdata),
    .axis_tvalid     (readout_tvalid),
    .axis_tlast      (axis_tlast),
    .axis_tready     (axis_tready)
  );

  // The sys reset is asserted asynchronously, so the stream's valid drops with the pin and not
  // at the next clk_sys edge. The gate takes the synchronizer's output, which also serves in test.
  assign axis_tvalid = readout_tvalid & ~sys_reset_gate;

  // REGISTER RING
  // The ring's valid drops with rst_ring_n in the same way.
  assign ring_out_valid = node_out_valid & ~ring_reset_gate;

  ring_node u_ring (
    .clk                 (ring_clk),
    .reset               (ring_reset),
    .ring_in_data        (ring_in_data),
    .ring_in_valid       (ring_in_valid),
    .ring_out_data       (ring_out_data),
    .ring_out_valid      (node_out_valid),
    .rx_in_reset         (rx_in_reset),
    .sys_in_reset        (sys_in_reset),
    .rx_request          (rx_request),
    .sys_request         (sys_request),
    .access_write        (access_write),
    .access_addr         (access_addr),
    .access_wdata        (access_wdata),
    .rx_done             (rx_done),
    .rx_rdata            (rx_rdata),
    .rx_error            (rx_error),
    .sys_done            (sys_done),
    .sys_rdata           (sys_rdata),
    .sys_error           (sys_error),
    .test_capture_select (test_capture_select)
  );

  reg_bridge u_rx_bridge (
    .ring_clk     (ring_clk),
    .ring_reset   (ring_reset),
    .request      (rx_request),
    .write        (access_write),
    .addr         (access_addr),
    .wdata        (access_wdata),
    .done         (rx_done),
    .rdata        (rx_rdata),
    .error        (rx_error),
    .far_in_reset (rx_in_reset),
    .far_clk      (rx_clk),
    .far_reset    (rx_reset),
    .far_access   (rx_access),
    .far_write    (rx_write),
    .far_addr     (rx_addr),
    .far_wdata    (rx_wdata),
    .far_rdata    (rx_regs_rdata),
    .far_error    (rx_regs_error)
  );

  reg_bridge u_sys_bridge (
    .ring_clk     (ring_clk),
    .ring_reset   (ring_reset),
    .request      (sys_request),
    .write        (access_write),
    .addr         (access_addr),
    .wdata        (access_wdata),
    .done         (sys_done),
    .rdata        (sys_rdata),
    .error        (sys_error),
    .far_in_reset (sys_in_reset),
    .far_clk      (sys_clk),
    .far_reset    (sys_reset),
    .far_access   (sys_access),
    .far_write    (sys_write),
    .far_addr     (sys_addr),
    .far_wdata    (sys_wdata),
    .far_rdata    (sys_regs_rdata),
    .far_error    (sys_regs_error)
  );

  rx_regs u_rx_regs (
    .clk          (rx_clk),
    .reset        (rx_reset),
    .access       (rx_access),
    .write        (rx_write),
    .addr         (rx_addr),
    .wdata        (rx_wdata),
    .rdata        (rx_regs_rdata),
    .error        (rx_regs_error),
    .skew         (skew),
    .lane_map     (lane_map),
    .order        (order),
    .threshold    (threshold),
    .enable       (enable),
    .restart      (restart),
    .moving       (moving),
    .skew_written (skew_written),
    .snapshot     (snapshot),
    .clear        (clear),
    .locked       (locked),
    .lost_records (lost_records),
    .deskew_error (deskew_error),
    .bits_snap    (bits_snap),
    .errors_snap  (errors_snap),
    .time_snap    (time_snap)
  );

  sys_regs u_sys_regs (
    .clk     (sys_clk),
    .reset   (sys_reset),
    .access  (sys_access),
    .write   (sys_write),
    .addr    (sys_addr),
    .wdata   (sys_wdata),
    .rdata   (sys_regs_rdata),
    .error   (sys_regs_error),
    .packet  (packet),
    .level   (level),
    .written (written)
  );

  // SCAN
  // Chains are stitched in the layout.
  assign scan_out = '0;

endmodule
