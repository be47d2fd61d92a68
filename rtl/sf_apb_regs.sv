// APB registers

module sf_apb_regs
  import sf_pkg::*;
#(
  localparam int INJECT_W = 16
) (
  input  logic                pclk,
  input  logic                presetn,
  input  logic                scan_en,
  input  logic                apb_psel,
  input  logic                apb_penable,
  input  logic                apb_pwrite,
  input  logic [11:0]         apb_paddr,
  input  logic [31:0]         apb_pwdata,
  output logic [31:0]         apb_prdata,
  output logic                apb_pready,
  output logic                apb_pslverr,
  output logic                enable,
  output logic [WAYS-1:1]     way_mask,
  output logic [INJECT_W-1:0] inject,
  output logic                config_write,
  output logic                arm,
  output logic                clear_corrected,
  output logic                clear_uncorrected,
  input  logic [31:0]         count_corrected,
  input  logic [31:0]         count_uncorrected,
  input  logic                status_ready
);

  logic        write;
  logic        read_setup;
  logic        prdata_clk;
  logic [31:0] read_data;

  assign write = apb_psel && apb_penable && apb_pwrite && apb_pready;
  assign read_setup = apb_psel && !apb_penable && !apb_pwrite;
  assign apb_pslverr = 1'b0;

  // Ready once out of reset
  always_ff @(posedge pclk) begin
    if (!presetn) begin
      apb_pready <= 1'b0;
    end else begin
      apb_pready <= 1'b1;
    end
  end

  // Writes in the access phase
  always_ff @(posedge pclk) begin
    if (!presetn) begin
      enable <= 1'b1;
      way_mask <= '0;
      inject <= '0;
    end else if (write) begin
      case (apb_paddr)
        REG_CTRL: enable <= apb_pwdata[0];
        REG_WAY_MASK: way_mask <= apb_pwdata[WAYS-1:1];
        REG_ERR_INJECT: inject <= {apb_pwdata[17:16], apb_pwdata[14:8], apb_pwdata[6:0]};
        default: ;
      endcase
    end
  end

  // Events for the configuration transfer
  always_comb begin
    config_write = 1'b0;
    arm = 1'b0;
    clear_corrected = 1'b0;
    clear_uncorrected = 1'b0;
    if (write) begin
      case (apb_paddr)
        REG_CTRL: config_write = 1'b1;
        REG_WAY_MASK: config_write = 1'b1;
        REG_ERR_CORRECTED: begin
          config_write = 1'b1;
          clear_corrected = 1'b1;
        end
        REG_ERR_UNCORRECTED: begin
          config_write = 1'b1;
          clear_uncorrected = 1'b1;
        end
        REG_ERR_INJECT: begin
          config_write = 1'b1;
          arm = apb_pwdata[31];
        end
        default: ;
      endcase
    end
  end

  // Read data, taken in the setup phase
  always_comb begin
    case (apb_paddr)
      REG_CTRL: read_data = {31'd0, enable};
      REG_WAY_MASK: read_data = {(32 - WAYS)'(0), way_mask, 1'b0};
      REG_ERR_CORRECTED: read_data = count_corrected;
      REG_ERR_UNCORRECTED: read_data = count_uncorrected;
      REG_ERR_INJECT: read_data = {14'd0, inject[15:14], 1'b0, inject[13:7], 1'b0, inject[6:0]};
      REG_STATUS: read_data = {31'd0, status_ready};
      default: read_data = '0;
    endcase
  end

  sf_clock_gate u_prdata_gate (
    .clk      (pclk),
    .enable   (read_setup),
    .scan_en  (scan_en),
    .gated_clk(prdata_clk)
  );

  always_ff @(posedge prdata_clk) begin
    apb_prdata <= read_data;
  end

endmodule
