// Registers of the rx domain.
module rx_regs (
  input  logic             clk,
  input  logic             reset,
  input  logic             access,
  input  logic             write,
  input  logic [7:0]       addr,
  input  logic [31:0]      wdata,
  output logic [31:0]      rdata,
  output logic             error,
  output logic [7:0][5:0]  skew,
  output logic [7:0][2:0]  lane_map,
  output logic [7:0][2:0]  order,
  output logic [7:0][5:0]  threshold,
  output logic [7:0]       enable,
  output logic [7:0]       restart,      // logical lanes moved by a map write or given a new order
  output logic [7:0]       moving,       // logical lanes that this cycle's map write moves
  output logic [7:0]       skew_written, // physical lanes whose skew was written
  output logic             snapshot,
  output logic             clear,
  input  logic [7:0]       locked,
  input  logic [31:0]      lost_records,
  input  logic [7:0]       deskew_error,
  input  logic [7:0][47:0] bits_snap,
  input  logic [7:0][47:0] errors_snap,
  input  logic [46:0]      time_snap
);

  // ADDRESSES
  localparam logic [7:0] ADDR_CONTROL  = 8'h40;
  localparam logic [7:0] ADDR_LANE_MAP = 8'h41;
  localparam logic [7:0] ADDR_LOCK     = 8'h42;
  localparam logic [7:0] ADDR_LOST     = 8'h43;
  localparam logic [7:0] ADDR_DESKEW   = 8'h44;
  localparam logic [7:0] ADDR_TIME_LO  = 8'h5E;
  localparam logic [7:0] ADDR_TIME_HI  = 8'h5F;
  localparam logic [4:0] PAGE_SKEW     = 5'b01001;   // 0x48 to 0x4F
  localparam logic [4:0] PAGE_CHECK    = 5'b01010;   // 0x50 to 0x57
  localparam logic [2:0] PAGE_COUNTERS = 3'b011;     // 0x60 to 0x7F

  // RESET VALUES
  localparam logic [23:0] MAP_IDENTITY    = 24'hFAC688;
  localparam logic [2:0]  ORDER_RESET     = 3'd5;
  localparam logic [5:0]  THRESHOLD_RESET = 6'd8;

  logic       write_access;
  logic       control_write;
  logic       map_write;
  logic       deskew_write;
  logic [7:0] skew_write;
  logic [7:0] check_write;
  logic [7:0] deskew_status;
  logic [2:0] index;
  logic [31:0] read_value;
  logic        read_error;

  // WRITE DECODE
  assign write_access  = access & write;
  assign control_write = write_access & (addr == ADDR_CONTROL);
  assign map_write     = write_access & (addr == ADDR_LANE_MAP);
  assign deskew_write  = write_access & (addr == ADDR_DESKEW);

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      skew_write[lane]  = write_access & (addr[7:3] == PAGE_SKEW) & (addr[2:0] == 3'(lane));
      check_write[lane] = write_access & (addr[7:3] == PAGE_CHECK) & (addr[2:0] == 3'(lane));
      moving[lane]      = map_write & (wdata[3*lane +: 3] != lane_map[lane]);
    end
  end

  // CONTROL STROBES
  always_ff @(posedge clk) begin
    if (reset) begin
      snapshot <= 1'b0;
      clear    <= 1'b0;
    end else begin
      snapshot <= control_write & wdata[0];
      clear    <= control_write & wdata[1];
    end
  end

  // LANE SETTINGS
  // Strobes are registered with the settings, so a check unit sees its restart in the first
  // cycle of its new map or order.
  always_ff @(posedge clk) begin
    if (reset) begin
      lane_map     <= MAP_IDENTITY;
      order        <= {8{ORDER_RESET}};
      threshold    <= {8{THRESHOLD_RESET}};
      enable       <= '1;
      skew         <= '0;
      restart      <= '0;
      skew_written <= '0;
    end else begin
      for (int lane = 0; lane < 8; lane++) begin
        restart[lane]      <= (map_write & (wdata[3*lane +: 3] != lane_map[lane]))
                            | (check_write[lane] & (wdata[2:0] != order[lane]));
        skew_written[lane] <= skew_write[lane];
        if (map_write) begin
          lane_map[lane] <= wdata[3*lane +: 3];
        end
        if (check_write[lane]) begin
          order[lane]     <= wdata[2:0];
          threshold[lane] <= wdata[13:8];
          enable[lane]    <= wdata[16];
        end
        if (skew_write[lane]) begin
          skew[lane] <= wdata[5:0];
        end
      end
    end
  end

  // DESKEW STATUS
  // A new error wins over a clear in the same cycle.
  always_ff @(posedge clk) begin
    if (reset) begin
      deskew_status <= '0;
    end else if (deskew_write) begin
      deskew_status <= (deskew_status & ~wdata[7:0]) | deskew_error;
    end else begin
      deskew_status <= deskew_status | deskew_error;
    end
  end

  // READ MUX
  // The address is held for a cycle before each access, so the registered read is current.
  assign index = addr[2:0];

  always_comb begin
    read_value = '0;
    read_error = 1'b0;
    if (addr[7:5] == PAGE_COUNTERS) begin
      case (addr[1:0])
        2'd0: read_value = bits_snap[addr[4:2]][31:0];
        2'd1: read_value = {16'b0, bits_snap[addr[4:2]][47:32]};
        2'd2: read_value = errors_snap[addr[4:2]][31:0];
        default: read_value = {16'b0, errors_snap[addr[4:2]][47:32]};
      endcase
    end else if (addr[7:3] == PAGE_SKEW) begin
      read_value = {26'b0, skew[index]};
    end else if (addr[7:3] == PAGE_CHECK) begin
      read_value = {15'b0, enable[index], 2'b0, threshold[index], 5'b0, order[index]};
    end else begin
      case (addr)
        ADDR_CONTROL:  read_value = '0;
        ADDR_LANE_MAP: read_value = {8'b0, lane_map};
        ADDR_LOCK:     read_value = {24'b0, locked};
        ADDR_LOST:     read_value = lost_records;
        ADDR_DESKEW:   read_value = {24'b0, deskew_status};
        ADDR_TIME_LO:  read_value = time_snap[31:0];
        ADDR_TIME_HI:  read_value = {17'b0, time_snap[46:32]};
        default:       read_error = 1'b1;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      rdata <= '0;
      error <= 1'b0;
    end else begin
      rdata <= read_value;
      error <= read_error;
    end
  end

endmodule
