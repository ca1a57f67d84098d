// ----------------------------------------------------------------------------
// icg_cells.sv : latch-based models of the kit's clock gates
// ----------------------------------------------------------------------------

// The Liberty view gives the gate as a statetable, which read_liberty drops.
// The latch is open while CLK is low and holds ENA or SE through the high
// phase, so GCLK never glitches.
`define ICG_CELL(name)                    \
  module name (                           \
    input  wire CLK,                      \
    input  wire ENA,                      \
    input  wire SE,                       \
    output wire GCLK                      \
  );                                      \
    reg enable_latched;                   \
    always @(CLK or ENA or SE)            \
      if (!CLK) enable_latched = ENA | SE; \
    assign GCLK = CLK & enable_latched;   \
  endmodule

`ICG_CELL(ICGx1_ASAP7_75t_L)
`ICG_CELL(ICGx2_ASAP7_75t_L)
`ICG_CELL(ICGx2p67DC_ASAP7_75t_L)
`ICG_CELL(ICGx3_ASAP7_75t_L)
`ICG_CELL(ICGx4DC_ASAP7_75t_L)
`ICG_CELL(ICGx4_ASAP7_75t_L)
`ICG_CELL(ICGx5_ASAP7_75t_L)
`ICG_CELL(ICGx5p33DC_ASAP7_75t_L)
`ICG_CELL(ICGx6p67DC_ASAP7_75t_L)
`ICG_CELL(ICGx8DC_ASAP7_75t_L)

`undef ICG_CELL
