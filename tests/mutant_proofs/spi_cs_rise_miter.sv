// ============================================================================
// spi_cs_rise_miter.sv  SPI register port against its mutant
// ============================================================================

module spi_cs_rise_miter
  import nfe_pkg::*;
(
  input logic       clk,
  input logic       rst_n,
  input logic       spi_sclk,
  input logic       spi_cs_n,
  input logic       spi_mosi,
  input logic [1:0] list_loaded,
  input logic [1:0] list_rejected,
  input logic [1:0] underrun_event,
  input logic       link_up,
  input logic       header_error,
  input logic       payload_error
);

  typedef struct packed {
    logic                         spi_miso;
    logic                         onfi_soft_reset;
    logic                         link_soft_reset;
    logic [1:0]                   inject_enable;
    logic [TIMER_COUNT-1:0][15:0] timers;
    logic [39:0]                  id_bytes;
    logic [15:0]                  link_timeout;
    logic [1:0]                   load_start;
    logic [1:0]                   load_valid;
    logic [1:0][15:0]             load_position;
  } ports_t;

  ports_t original;
  ports_t mutant;

  spi_regs u_original (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .spi_sclk       (spi_sclk),
    .spi_cs_n       (spi_cs_n),
    .spi_mosi       (spi_mosi),
    .spi_miso       (original.spi_miso),
    .onfi_soft_reset(original.onfi_soft_reset),
    .link_soft_reset(original.link_soft_reset),
    .inject_enable  (original.inject_enable),
    .timers         (original.timers),
    .id_bytes       (original.id_bytes),
    .link_timeout   (original.link_timeout),
    .load_start     (original.load_start),
    .load_valid     (original.load_valid),
    .load_position  (original.load_position),
    .list_loaded    (list_loaded),
    .list_rejected  (list_rejected),
    .underrun_event (underrun_event),
    .link_up        (link_up),
    .header_error   (header_error),
    .payload_error  (payload_error)
  );

  spi_regs_mutant u_mutant (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .spi_sclk       (spi_sclk),
    .spi_cs_n       (spi_cs_n),
    .spi_mosi       (spi_mosi),
    .spi_miso       (mutant.spi_miso),
    .onfi_soft_reset(mutant.onfi_soft_reset),
    .link_soft_reset(mutant.link_soft_reset),
    .inject_enable  (mutant.inject_enable),
    .timers         (mutant.timers),
    .id_bytes       (mutant.id_bytes),
    .link_timeout   (mutant.link_timeout),
    .load_start     (mutant.load_start),
    .load_valid     (mutant.load_valid),
    .load_position  (mutant.load_position),
    .list_loaded    (list_loaded),
    .list_rejected  (list_rejected),
    .underrun_event (underrun_event),
    .link_up        (link_up),
    .header_error   (header_error),
    .payload_error  (payload_error)
  );

  always_comb begin
    assert (original == mutant);
  end

endmodule
