// Register ring node, ring-domain registers, and access to the rx and sys registers.
module ring_node (
  input  logic        clk,
  input  logic        reset,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,
  input  logic        rx_in_reset,
  input  logic        sys_in_reset,
  output logic        rx_request,
  output logic        sys_request,
  output logic        access_write,
  output logic [7:0]  access_addr,
  output logic [31:0] access_wdata,
  input  logic        rx_done,
  input  logic [31:0] rx_rdata,
  input  logic        rx_error,
  input  logic        sys_done,
  input  logic [31:0] sys_rdata,
  input  logic        sys_error,
  output logic [1:0]  test_capture_select
);

  // ADDRESSES
  localparam logic [7:0]  ADDR_ID      = 8'h00;
  localparam logic [7:0]  ADDR_SCRATCH = 8'h01;
  localparam logic [7:0]  ADDR_STATUS  = 8'h02;
  localparam logic [7:0]  ADDR_TEST    = 8'h03;
  localparam logic [1:0]  PAGE_RX      = 2'b01;
  localparam logic [1:0]  PAGE_SYS     = 2'b10;
  localparam logic [31:0] ID_VALUE     = 32'h524C0001;

  // FRAME LAYOUT
  localparam int          CMD_WRITE    = 0;
  localparam int          CMD_RESPONSE = 1;
  localparam logic [2:0]  BEAT_COMMAND = 3'd1;
  localparam logic [2:0]  BEAT_ADDRESS = 3'd2;
  localparam logic [2:0]  BEAT_LAST    = 3'd6;
  localparam logic [2:0]  BEAT_GAP     = 3'd7;

  typedef enum logic [2:0] {
    IDLE,
    TAKE,
    WAIT_RX,
    WAIT_SYS,
    RESPOND
  } state_t;

  state_t      state;

  logic [7:0]  in_data;            // beat sampled from the ring
  logic        in_valid;
  logic        in_valid_last;
  logic [2:0]  in_index;           // its place in the frame, held at 7 past the seventh beat
  logic        frame_start;
  logic        frame_end;          // the beat in the input register is the last of its frame
  logic        frame_complete;
  logic [31:0] request_data;
  logic        next_is_request;
  logic        take_now;
  logic        drop_now;
  logic        forward_now;
  logic        decrement;
  logic        forwarding;

  logic        ring_mapped;
  logic        ring_write;
  logic [31:0] ring_read_value;
  logic [31:0] scratch;
  logic        overrun;
  logic        frame_error;

  logic [31:0] response_data;
  logic        response_error;
  logic [2:0]  response_index;
  logic [7:0]  response_beat;
  logic        out_valid;

  // INPUT STAGE
  always_ff @(posedge clk) begin
    in_data <= ring_in_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid      <= 1'b0;
      in_valid_last <= 1'b0;
      in_index      <= '0;
    end else begin
      in_valid      <= ring_in_valid;
      in_valid_last <= in_valid;
      if (ring_in_valid) begin
        if (!in_valid) begin
          in_index <= '0;
        end else if (in_index != BEAT_GAP) begin
          in_index <= in_index + 3'd1;
        end
      end
    end
  end

  // FRAME DISPOSITION
  // A hop count of 0 belongs either to a response, which passes, or to a request for this
  // node, which stops here. The command beat settles it, so the first beat waits in the input
  // register for the command on the pins, and every beat leaves two cycles after it arrives.
  // The pins also show the end of a frame while its last beat is in the input register.
  assign frame_start     = in_valid & ~in_valid_last;
  assign frame_end       = in_valid & ~ring_in_valid;
  assign frame_complete  = frame_end & (in_index == BEAT_LAST);
  assign next_is_request = ring_in_valid & ~ring_in_data[CMD_RESPONSE];
  assign take_now        = frame_start & (state == IDLE) & next_is_request & (in_data == 8'd0);
  assign drop_now        = frame_start & (state != IDLE);
  assign forward_now     = frame_start & (state == IDLE) & ~take_now;
  assign decrement       = next_is_request & (in_data != 8'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      forwarding <= 1'b0;
    end else if (frame_start) begin
      forwarding <= forward_now;
    end
  end

  // REQUEST FIELDS
  always_ff @(posedge clk) begin
    if (state == TAKE && in_valid) begin
      case (in_index)
        BEAT_COMMAND: access_write        <= in_data[CMD_WRITE];
        BEAT_ADDRESS: access_addr         <= in_data;
        3'd3:         access_wdata[7:0]   <= in_data;
        3'd4:         access_wdata[15:8]  <= in_data;
        3'd5:         access_wdata[23:16] <= in_data;
        3'd6:         access_wdata[31:24] <= in_data;
        default:      ;
      endcase
    end
  end

  // The last data byte is still in the input register when the frame completes.
  assign request_data = {in_data, access_wdata[23:0]};

  // RING REGISTERS
  assign ring_mapped = access_addr <= ADDR_TEST;
  assign ring_write  = (state == TAKE) & frame_complete & access_write & ring_mapped;

  always_comb begin
    case (access_addr[1:0])
      ADDR_ID[1:0]:      ring_read_value = ID_VALUE;
      ADDR_SCRATCH[1:0]: ring_read_value = scratch;
      ADDR_STATUS[1:0]:  ring_read_value = {22'b0, sys_in_reset, rx_in_reset, 6'b0, frame_error, overrun};
      default:           ring_read_value = {30'b0, test_capture_select};
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      scratch             <= '0;
      test_capture_select <= '0;
    end else if (ring_write) begin
      if (access_addr == ADDR_SCRATCH) begin
        scratch <= request_data;
      end
      if (access_addr == ADDR_TEST) begin
        test_capture_select <= request_data[1:0];
      end
    end
  end

  // A new event wins over a clear in the same cycle.
  always_ff @(posedge clk) begin
    if (reset) begin
      overrun     <= 1'b0;
      frame_error <= 1'b0;
    end else begin
      if (ring_write && access_addr == ADDR_STATUS) begin
        overrun     <= (overrun & ~request_data[0]) | drop_now;
        frame_error <= (frame_error & ~request_data[1]) | (frame_end & ~frame_complete);
      end else begin
        overrun     <= overrun | drop_now;
        frame_error <= frame_error | (frame_end & ~frame_complete);
      end
    end
  end

  // ACCESS
  always_ff @(posedge clk) begin
    if (reset) begin
      state          <= IDLE;
      rx_request     <= 1'b0;
      sys_request    <= 1'b0;
      response_data  <= '0;
      response_error <= 1'b0;
      response_index <= '0;
    end else begin
      rx_request  <= 1'b0;
      sys_request <= 1'b0;
      case (state)
        IDLE: begin
          if (take_now) begin
            state <= TAKE;
          end
        end

        TAKE: begin
          response_index <= '0;
          if (frame_complete) begin
            if (ring_mapped) begin
              state          <= RESPOND;
              response_data  <= access_write ? request_data : ring_read_value;
              response_error <= 1'b0;
            end else if (access_addr[7:6] == PAGE_RX && !rx_in_reset) begin
              state      <= WAIT_RX;
              rx_request <= 1'b1;
            end else if (access_addr[7:6] == PAGE_SYS && !sys_in_reset) begin
              state       <= WAIT_SYS;
              sys_request <= 1'b1;
            end else begin
              state          <= RESPOND;
              response_data  <= '0;
              response_error <= 1'b1;
            end
          end else if (frame_end) begin
            state <= IDLE;
          end
        end

        WAIT_RX: begin
          if (rx_done) begin
            state          <= RESPOND;
            response_data  <= rx_error ? 32'd0 : access_write ? access_wdata : rx_rdata;
            response_error <= rx_error;
          end else if (rx_in_reset) begin
            state          <= RESPOND;
            response_data  <= '0;
            response_error <= 1'b1;
          end
        end

        WAIT_SYS: begin
          if (sys_done) begin
            state          <= RESPOND;
            response_data  <= sys_error ? 32'd0 : access_write ? access_wdata : sys_rdata;
            response_error <= sys_error;
          end else if (sys_in_reset) begin
            state          <= RESPOND;
            response_data  <= '0;
            response_error <= 1'b1;
          end
        end

        default: begin
          response_index <= response_index + 3'd1;
          if (response_index == BEAT_GAP) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // RESPONSE BEATS
  always_comb begin
    case (response_index)
      3'd0:    response_beat = 8'd0;
      3'd1:    response_beat = {5'b0, response_error, 1'b1, access_write};
      3'd2:    response_beat = access_addr;
      3'd3:    response_beat = response_data[7:0];
      3'd4:    response_beat = response_data[15:8];
      3'd5:    response_beat = response_data[23:16];
      3'd6:    response_beat = response_data[31:24];
      default: response_beat = 8'd0;
    endcase
  end

  // OUTPUT STAGE
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid     <= 1'b0;
      ring_out_data <= '0;
    end else if (state == RESPOND) begin
      out_valid     <= response_index != BEAT_GAP;
      ring_out_data <= response_beat;
    end else if (forward_now) begin
      out_valid     <= 1'b1;
      ring_out_data <= in_data - {7'b0, decrement};
    end else if (in_valid && !frame_start && forwarding) begin
      out_valid     <= 1'b1;
      ring_out_data <= in_data;
    end else begin
      out_valid     <= 1'b0;
      ring_out_data <= '0;
    end
  end

  assign ring_out_valid = out_valid;

endmodule
