// SPI slave on spi_sck, with its request and response crossing to clk.
module gc_spi (
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        spi_miso_oe,
  input  logic        rst_n,
  input  logic        clk,
  input  logic        rst_core_n,
  output logic        req,
  output logic        req_write,
  output logic [3:0]  req_target,
  output logic [15:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        resp,
  input  logic [31:0] resp_rdata
);

  // FRAME COUNT
  // Rising edges seen in this frame. The counter and the MISO flop are the
  // frame logic, cleared while spi_cs_n is high.
  logic       frame_rst_n;
  logic [5:0] edge_count;

  assign frame_rst_n = rst_n & ~spi_cs_n;

  always_ff @(posedge spi_sck or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      edge_count <= 6'd0;
    end else if (edge_count != 6'd63) begin
      edge_count <= edge_count + 6'd1;
    end
  end

  // COMMAND, ADDRESS AND DATA
  // These are reset by rst_n only. They stay as the frame left them until
  // the next frame shifts, so the clk side can take them after the request.
  logic [7:0]  command;
  logic [15:0] address;
  logic [31:0] data;
  logic        reading;
  logic        read_ready;

  assign reading = command[7];

  always_ff @(posedge spi_sck or negedge rst_n) begin
    if (!rst_n) begin
      command <= 8'd0;
    end else if (edge_count < 6'd8) begin
      command <= {command[6:0], spi_mosi};
    end
  end

  always_ff @(posedge spi_sck or negedge rst_n) begin
    if (!rst_n) begin
      address <= 16'd0;
    end else if (edge_count >= 6'd8 && edge_count < 6'd24) begin
      address <= {address[14:0], spi_mosi};
    end
  end

  // Read data is loaded at edge 32 only when the acknowledge synchronizer
  // shows the response to this frame's request. resp_rdata then has been
  // stable for at least two SCK periods (200 ns), which bounds the max delay
  // that the constraints give this path. A read that is not answered by
  // then returns 0.
  always_ff @(posedge spi_sck or negedge rst_n) begin
    if (!rst_n) begin
      data <= 32'd0;
    end else if (reading) begin
      if (edge_count == 6'd31) begin
        data <= read_ready ? resp_rdata : 32'd0;
      end else if (edge_count >= 6'd32) begin
        data <= {data[30:0], 1'b0};
      end
    end else if (edge_count >= 6'd24 && edge_count < 6'd56) begin
      data <= {data[30:0], spi_mosi};
    end
  end

  // MISO
  always_ff @(negedge spi_sck or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      spi_miso <= 1'b0;
    end else begin
      spi_miso <= reading & (edge_count >= 6'd32) & data[31];
    end
  end

  assign spi_miso_oe = frame_rst_n;

  // REQUEST TOGGLE
  logic request_toggle;
  logic request_done;

  assign request_done = reading ? (edge_count == 6'd23) : (edge_count == 6'd55);

  always_ff @(posedge spi_sck or negedge rst_n) begin
    if (!rst_n) begin
      request_toggle <= 1'b0;
    end else if (request_done) begin
      request_toggle <= ~request_toggle;
    end
  end

  // ACKNOWLEDGE INTO SPI_SCK
  // The two stages take the turnaround edges 30 and 31, so a read must be
  // answered about 600 ns after edge 24 at 10 MHz.
  logic ack;
  logic ack_sync;

  gc_sync u_ack_sync (
    .clk   (spi_sck),
    .rst_n (rst_n),
    .d     (ack),
    .q     (ack_sync)
  );

  assign read_ready = (ack_sync == request_toggle);

  // REQUEST INTO CLK
  logic request_sync;
  logic request_seen;

  gc_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_core_n),
    .d     (request_toggle),
    .q     (request_sync)
  );

  assign req = request_sync ^ request_seen;

  // gc_regs takes the fields below at the end of the req cycle, at most four
  // clk cycles (37 ns) after the toggle. The next spi_sck rising edge that
  // could shift them is a full SCK period (100 ns) after it.
  assign req_write = ~command[7];
  assign req_target = command[3:0];
  assign req_addr = address;
  assign req_wdata = data;

  // ACKNOWLEDGE
  // ack copies the toggle of the request that has finished. A request that
  // meets an older one still waiting for its memory moves ack to the older
  // toggle at once, so ack never lags the SPI side by two requests, which a
  // one-bit toggle could not tell from none.
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      request_seen <= 1'b0;
      ack <= 1'b0;
    end else begin
      request_seen <= request_sync;
      if (req || resp) begin
        ack <= request_seen;
      end
    end
  end

endmodule
