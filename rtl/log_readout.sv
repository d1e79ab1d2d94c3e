// Log pointers over the four banks and the AXI4-Stream output.
module log_readout #(
  parameter int RECORDS_PER_CYCLE = 4
) (
  input  logic                                clk,
  input  logic                                reset,
  input  logic                                stream_reset,   // read side of the FIFOs in reset
  input  logic [RECORDS_PER_CYCLE-1:0]        fifo_empty,
  input  logic [RECORDS_PER_CYCLE-1:0][63:0]  fifo_data,
  output logic [RECORDS_PER_CYCLE-1:0]        fifo_read,
  output logic [3:0]                          bank_write,
  output logic [3:0][7:0]                     bank_write_addr,
  output logic [3:0][63:0]                    bank_write_data,
  output logic [3:0]                          bank_read,
  output logic [3:0][7:0]                     bank_read_addr,
  input  logic [3:0][63:0]                    bank_read_data,
  input  logic [7:0]                          packet,
  output logic [10:0]                         level,
  output logic [31:0]                         written,
  output logic [63:0]                         axis_tdata,
  output logic                                axis_tvalid,
  output logic                                axis_tlast,
  input  logic                                axis_tready
);

  localparam int R = RECORDS_PER_CYCLE;

  logic [9:0]       write_index;     // next log record to write
  logic [9:0]       read_index;      // next log record to read from its bank
  logic [1:0]       stripe;          // FIFO of the next record

  logic [3:0]       empty_padded;
  logic [3:0]       ready;           // FIFOs stripe to stripe + k all hold a record
  logic             stored;          // a record is in the banks
  logic [3:0]       room;            // the log has space for k + 1 more records
  logic [3:0]       accept;          // record k of the cycle is taken
  logic [2:0]       take;
  logic [2:0]       in_flight;       // records taken in the previous cycle
  logic [1:0]       read_bank;
  logic [1:0]       read_slot;       // record of the cycle that would go to the read bank
  logic [3:0]       read_needs;      // FIFOs that a record for the read bank comes through
  logic             read_blocked;    // a record of the cycle goes to the read bank
  logic [2:0]       stage_count;
  logic             read_issue;

  logic [7:0]       beat;            // records read in the open packet
  logic             packet_end;
  logic             read_pending;    // a bank drives its read data in this cycle
  logic [1:0]       pending_bank;
  logic             pending_last;
  logic [64:0]      pending;         // tlast and record
  logic [1:0][64:0] skid;
  logic             skid_head;
  logic             skid_tail;
  logic [1:0]       skid_count;
  logic [1:0]       count_kept;
  logic [1:0]       count_popped;
  logic             source_valid;
  logic [64:0]      source;
  logic             load;
  logic             advance;
  logic             tvalid_next;
  logic [63:0]      tdata_next;
  logic             tlast_next;

  logic [10:0]      level_next;
  logic [8:0]       written_low;     // low byte of written with the records in flight, and its carry

  function automatic logic [1:0] wrap(input logic [2:0] value);
    wrap = value >= 3'(R) ? 2'(value - 3'(R)) : value[1:0];
  endfunction

  // FIFO TAKE
  assign empty_padded = 4'(fifo_empty);

  always_comb begin
    logic open;
    open  = ~reset & ~stream_reset;
    ready = '0;
    for (int k = 0; k < R; k++) begin
      open     = open & ~empty_padded[wrap(3'(stripe) + 3'(k))];
      ready[k] = open;
    end
  end

  // LOG SPACE
  // level holds the count of the previous cycle, so the records in the banks are level plus in_flight
  // less read_pending. Each pair of those two counts compares level with its own constants, which keeps
  // an adder out of the take.
  always_comb begin
    stored = 1'b0;
    room   = '0;
    for (int n = 0; n <= R; n++) begin
      for (int p = 0; p < 2; p++) begin
        if (in_flight == 3'(n) && read_pending == 1'(p)) begin
          stored = int'(level) > p - n;
          for (int k = 0; k < 4; k++) begin
            room[k] = int'(level) <= 1023 - k - n + p;
          end
        end
      end
    end
  end

  assign accept = ready & room;

  always_comb begin
    take = '0;
    for (int k = 0; k < R; k++) begin
      take = take + 3'(accept[k]);
    end
  end

  for (genvar j = 0; j < R; j++) begin : g_fifo
    assign fifo_read[j] = accept[wrap(3'(j) + 3'(R) - 3'(stripe))];
  end

  // BANK WRITE
  // Record k of the cycle comes from FIFO stripe + k and goes to bank write_index + k.
  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [1:0] slot;
    logic [2:0] fifo_index;

    assign slot               = 2'(b) - write_index[1:0];
    assign fifo_index         = 3'(stripe) + 3'(slot);
    assign bank_write[b]      = accept[slot];
    assign bank_write_addr[b] = 8'((write_index + 10'(slot)) >> 2);
    assign bank_read[b]       = read_issue & (read_bank == 2'(b));
    assign bank_read_addr[b]  = read_index[9:2];

    always_comb begin
      bank_write_data[b] = '0;
      for (int j = 0; j < R; j++) begin
        if (fifo_index == 3'(j) || fifo_index == 3'(j + R)) begin
          bank_write_data[b] = bank_write_data[b] | fifo_data[j];
        end
      end
    end
  end

  // BANK READ
  // A read is issued only while the output register and the skid buffer can take every record in
  // flight with axis_tready low, so the issue never waits on the live axis_tready.
  assign read_bank   = read_index[1:0];
  assign read_slot   = read_bank - write_index[1:0];
  assign stage_count = 3'(axis_tvalid) + 3'(skid_count) + 3'(read_pending);

  // The bank of the read is written when the log has room for its record and the FIFOs from stripe to
  // that record all hold one. That set of FIFOs comes from registers, so the late FIFO flags only meet
  // one AND on their way to the read.
  for (genvar j = 0; j < 4; j++) begin : g_read_needs
    assign read_needs[j] = j < R && wrap(3'(j) + 3'(R) - 3'(stripe)) <= read_slot;
  end

  // A read slot of RECORDS_PER_CYCLE or more takes no record of the cycle, so the read bank is idle.
  assign read_blocked = ~reset & ~stream_reset & (3'(read_slot) < 3'(R)) & room[read_slot]
                      & ((empty_padded & read_needs) == '0);
  assign read_issue   = ~reset & stored & ~read_blocked & (stage_count < 3'd3);

  // Records leave in read order, so tlast is decided at the read and travels with the record. This
  // keeps the packet count out of the axis_tready cone.
  assign packet_end = beat >= packet;

  // LOG POINTERS
  // level and written count the takes and reads of a cycle one cycle later, from registers, and so give
  // the values of the previous cycle. level counts the records in the banks, not those in the output
  // stages. The carry of the low byte of written selects the high bits, incremented from registers.
  assign level_next  = level + 11'(in_flight) - 11'(read_pending);
  assign written_low = 9'(written[7:0]) + 9'(in_flight);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_index  <= '0;
      read_index   <= '0;
      stripe       <= '0;
      in_flight    <= '0;
      level        <= '0;
      written      <= '0;
      beat         <= '0;
      read_pending <= 1'b0;
      pending_bank <= '0;
      pending_last <= 1'b0;
    end else begin
      write_index  <= write_index + 10'(take);
      read_index   <= read_index + 10'(read_issue);
      stripe       <= stream_reset ? 2'd0 : wrap(3'(stripe) + take);
      in_flight    <= take;
      level        <= level_next;
      written      <= {written_low[8] ? written[31:8] + 24'd1 : written[31:8], written_low[7:0]};
      read_pending <= read_issue;
      pending_bank <= read_bank;
      if (read_issue) begin
        beat         <= packet_end ? '0 : beat + 8'd1;
        pending_last <= packet_end;
      end
    end
  end

  // SKID BUFFER
  // Every record read is written into the skid buffer whether or not it also goes straight to the
  // output register. Only the head pointer and the count then depend on axis_tready.
  assign pending      = {pending_last, bank_read_data[pending_bank]};
  assign source_valid = (skid_count != '0) | read_pending;
  assign source       = skid_count != '0 ? skid[skid_head] : pending;
  assign count_kept   = skid_count + 2'(read_pending);
  assign count_popped = count_kept - 2'd1;

  always_ff @(posedge clk) begin
    if (read_pending) begin
      skid[skid_tail] <= pending;
    end
  end

  // OUTPUT REGISTER
  // The live axis_tready loads the output register and moves the skid head in the same cycle.
  assign load        = ~axis_tvalid | axis_tready;
  assign advance     = load & source_valid;
  assign tvalid_next = load ? source_valid : axis_tvalid;
  assign tdata_next  = advance ? source[63:0] : axis_tdata;
  assign tlast_next  = advance ? source[64] : axis_tlast;

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_head   <= 1'b0;
      skid_tail   <= 1'b0;
      skid_count  <= '0;
      axis_tvalid <= 1'b0;
      axis_tlast  <= 1'b0;
    end else begin
      skid_tail   <= skid_tail ^ read_pending;
      skid_head   <= skid_head ^ advance;
      skid_count  <= advance ? count_popped : count_kept;
      axis_tvalid <= tvalid_next;
      axis_tlast  <= tlast_next;
    end
  end

  always_ff @(posedge clk) begin
    axis_tdata <= tdata_next;
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!reset) begin
      if (axis_tvalid && !axis_tready) begin
        assert (tvalid_next && tdata_next == axis_tdata && tlast_next == axis_tlast);
      end
      if (read_pending) begin
        assert (skid_count != 2'd2 || advance);
      end
      assert (level_next <= 11'd1024);
    end
  end

endmodule
