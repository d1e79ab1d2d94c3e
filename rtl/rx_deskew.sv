// Lane delay of 0 to 63 words through a two-port RAM.
module rx_deskew (
  input  logic        clk,
  input  logic        reset,
  input  logic [47:0] word_in,
  input  logic [5:0]  skew,
  input  logic        restart,       // skew written: refill before delivering words
  output logic [47:0] word_out,
  output logic        word_valid,
  output logic        deskew_error   // one-cycle pulse
);

  logic [5:0]  write_pointer;
  logic [5:0]  filled;               // words written since the last restart, held at 63
  logic [5:0]  filled_now;
  logic [1:0]  warm;                 // cycles out of reset, held at 2
  logic        settled;              // the word in the merge register was sampled out of reset

  logic [5:0]  ram_write_addr;       // L2
  logic [63:0] ram_write_data;
  logic        ram_read;
  logic [5:0]  ram_read_addr;
  logic        stage2_valid;

  logic [63:0] ram_read_data;        // L3
  logic [47:0] bypass_word;
  logic        stage3_ram;
  logic        stage3_valid;
  logic [5:0]  stage3_addr;

  logic        stage4_ram;           // L4
  logic        stage4_valid;
  logic [5:0]  stage4_addr;
  logic        stored_flag;
  logic [5:0]  stored_pointer;

  // WRITE POINTER AND FILL
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
    end else begin
      write_pointer <= write_pointer + 6'd1;
    end
  end

  // The words registered in the first two cycles out of reset hold a half-word sampled in reset: the
  // merge register of the first cycle holds the half-words of the first rising edge in reset and of the
  // falling edge after it, and that of the second cycle the half-word of the second rising edge in
  // reset. The fill count and the valid flag start with the word after them.
  always_ff @(posedge clk) begin
    if (reset) begin
      warm <= '0;
    end else begin
      warm <= {warm[0], 1'b1};
    end
  end

  assign settled = warm[1];

  // The word registered in the cycle of a restart is the first one counted.
  assign filled_now = (restart | ~settled) ? 6'd0 : filled;

  always_ff @(posedge clk) begin
    if (reset || !settled) begin
      filled <= '0;
    end else if (restart) begin
      filled <= 6'd1;
    end else if (filled != 6'd63) begin
      filled <= filled + 6'd1;
    end
  end

  // L2, RAM WRITE AND READ ADDRESS
  // Each RAM word carries a valid flag and its write pointer for the check at the read side.
  // The read distance equals the skew. Skew 0 takes the bypass and leaves the RAM read off,
  // so an enabled read is never at the address being written.
  always_ff @(posedge clk) begin
    ram_write_addr <= write_pointer;
    ram_write_data <= {1'b1, 9'b0, write_pointer, word_in};
    ram_read_addr  <= write_pointer - skew;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ram_read     <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      ram_read     <= skew != 6'd0;
      stage2_valid <= settled & (filled_now >= skew);
    end
  end

  // The RAM returns unknown data when a read meets the write to its address.
  always @(posedge clk) begin
    if (!reset && ram_read) begin
      assert (ram_read_addr != ram_write_addr);
    end
  end

  // L3, RAM READ AND BYPASS
  deskew_ram u_ram (
    .clk        (clk),
    .write      (1'b1),
    .write_addr (ram_write_addr),
    .write_data (ram_write_data),
    .read       (ram_read),
    .read_addr  (ram_read_addr),
    .read_data  (ram_read_data)
  );

  always_ff @(posedge clk) begin
    bypass_word <= ram_write_data[47:0];
    stage3_addr <= ram_read_addr;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage3_ram   <= 1'b0;
      stage3_valid <= 1'b0;
    end else begin
      stage3_ram   <= ram_read;
      stage3_valid <= stage2_valid & ~restart;
    end
  end

  // L4, READ REGISTER BESIDE THE RAM
  always_ff @(posedge clk) begin
    word_out       <= stage3_ram ? ram_read_data[47:0] : bypass_word;
    stored_flag    <= ram_read_data[63];
    stored_pointer <= ram_read_data[53:48];
    stage4_addr    <= stage3_addr;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage4_ram   <= 1'b0;
      stage4_valid <= 1'b0;
    end else begin
      stage4_ram   <= stage3_ram;
      stage4_valid <= stage3_valid & ~restart;
    end
  end

  assign word_valid = stage4_valid;

  // POINTER CHECK
  always_ff @(posedge clk) begin
    if (reset) begin
      deskew_error <= 1'b0;
    end else begin
      deskew_error <= stage4_valid & stage4_ram & (~stored_flag | (stored_pointer != stage4_addr));
    end
  end

endmodule
