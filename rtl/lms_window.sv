// Solver SRAM register window

module lms_window (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        pending,
  input  logic        cfg_we,
  input  logic [15:2] cfg_addr,
  input  logic [31:0] cfg_wdata,

  output logic [2:0]  ram_read,
  output logic [2:0]  ram_write,
  output logic [7:0]  ram_addr,
  output logic        ram_high,
  output logic [31:0] ram_data,
  input  logic [2:0]  ram_grant,
  input  logic [63:0] coef_q,
  input  logic [63:0] state_q,
  input  logic [63:0] stats_q,

  output logic        ack,
  output logic [31:0] rdata,
  output logic        err
);

  // Decode 0x2000 (coefficients), 0x2800 (state) and 0x3000 (statistics)
  logic [2:0] select;
  logic       valid;

  always_comb begin
    case (cfg_addr[15:11])
      5'b00100: select = 3'b001;
      5'b00101: select = 3'b010;
      5'b00110: select = 3'b100;
      default:  select = 3'b000;
    endcase
  end

  assign valid    = |select;
  assign ram_addr = cfg_addr[10:3];
  assign ram_high = cfg_addr[2];
  assign ram_data = cfg_wdata;

  // Request until granted; a read returns three cycles after its grant
  logic       waiting_q;
  logic [1:0] count_q;
  logic [2:0] select_q;
  logic       request;
  logic       granted;
  logic       read_ready;

  assign request    = pending & ~ack & ~waiting_q & valid;
  assign ram_read   = (request & ~cfg_we) ? select : 3'b000;
  assign ram_write  = (request & cfg_we) ? select : 3'b000;
  assign granted    = |(ram_grant & select);
  assign read_ready = waiting_q & (count_q == 2'd2);

  logic [63:0] read_row;

  always_comb begin
    case (select_q)
      3'b001:  read_row = coef_q;
      3'b010:  read_row = state_q;
      default: read_row = stats_q;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting_q <= 1'b0;
      count_q   <= '0;
      select_q  <= '0;
      ack       <= 1'b0;
      err       <= 1'b0;
    end else begin
      ack <= 1'b0;
      if (pending && !ack && !waiting_q && !valid) begin
        ack <= 1'b1;
        err <= 1'b1;
      end else if (request && granted && cfg_we) begin
        ack <= 1'b1;
        err <= 1'b0;
      end else if (request && granted) begin
        waiting_q <= 1'b1;
        count_q   <= '0;
        select_q  <= select;
      end else if (waiting_q && !read_ready) begin
        count_q <= count_q + 2'd1;
      end else if (waiting_q) begin
        waiting_q <= 1'b0;
        ack       <= 1'b1;
        err       <= 1'b0;
      end
    end
  end

  // Take the addressed half of the row
  logic rdata_clk;

  clock_gate u_gate_rdata (
    .clk         (clk),
    .enable      (read_ready),
    .test_enable (scan_en),
    .gclk        (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata <= '0;
    end else begin
      rdata <= ram_high ? read_row[63:32] : read_row[31:0];
    end
  end

endmodule
