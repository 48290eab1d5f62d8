// Solver SRAM port

module lms_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        hold,
  input  logic        eng_read,
  input  logic        eng_write,
  input  logic [7:0]  eng_addr,
  input  logic [63:0] eng_data,

  input  logic        aux_read,
  input  logic        aux_write,
  input  logic [7:0]  aux_addr,
  input  logic [63:0] aux_data,
  output logic        aux_grant,

  input  logic        win_read,
  input  logic        win_write,
  input  logic [7:0]  win_addr,
  input  logic        win_high,
  input  logic [31:0] win_data,
  output logic        win_grant,

  output logic        ram_men,
  output logic        ram_wen,
  output logic        ram_ren,
  output logic [7:0]  ram_addr,
  output logic [63:0] ram_din,
  output logic [63:0] ram_bm,
  input  logic [63:0] ram_dout,
  output logic [63:0] q
);

  // Fixed priority: engine, then the second requester, then the register window
  logic eng_access;
  logic aux_access;
  logic win_access;
  logic access;
  logic read;
  logic write;

  assign eng_access = eng_read | eng_write;
  assign aux_access = aux_read | aux_write;
  assign win_access = win_read | win_write;
  assign aux_grant  = aux_access & ~hold & ~eng_access;
  assign win_grant  = win_access & ~hold & ~eng_access & ~aux_access;
  assign access     = eng_access | aux_grant | win_grant;
  assign read       = eng_read | (aux_grant & aux_read) | (win_grant & win_read);
  assign write      = eng_write | (aux_grant & aux_write) | (win_grant & win_write);

  // Select the request that goes to the pins
  logic [7:0]  next_addr;
  logic [63:0] next_data;
  logic [1:0]  next_mask;

  always_comb begin
    if (eng_access) begin
      next_addr = eng_addr;
      next_data = eng_data;
      next_mask = 2'b11;
    end else if (aux_access) begin
      next_addr = aux_addr;
      next_data = aux_data;
      next_mask = 2'b11;
    end else begin
      next_addr = win_addr;
      next_data = {win_data, win_data};
      next_mask = {win_high, ~win_high};
    end
  end

  // Register every macro input
  logic       read_done_q;
  logic [1:0] mask_q;
  logic       pins_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_men     <= 1'b0;
      ram_wen     <= 1'b0;
      ram_ren     <= 1'b0;
      read_done_q <= 1'b0;
    end else begin
      ram_men     <= access;
      ram_wen     <= write;
      ram_ren     <= read;
      read_done_q <= ram_men & ram_ren;
    end
  end

  clock_gate u_gate_pins (
    .clk         (clk),
    .enable      (access),
    .test_enable (scan_en),
    .gclk        (pins_clk)
  );

  always_ff @(posedge pins_clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_addr <= '0;
      ram_din  <= '0;
      mask_q   <= '0;
    end else begin
      ram_addr <= next_addr;
      ram_din  <= next_data;
      mask_q   <= next_mask;
    end
  end

  assign ram_bm = {{32{mask_q[1]}}, {32{mask_q[0]}}};

  // Capture the read data at the macro pins, with no logic in front of the flops
  logic capture_clk;

  clock_gate u_gate_capture (
    .clk         (clk),
    .enable      (read_done_q),
    .test_enable (scan_en),
    .gclk        (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      q <= '0;
    end else begin
      q <= ram_dout;
    end
  end

endmodule
