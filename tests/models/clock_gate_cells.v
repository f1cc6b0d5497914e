// Zero-delay models of the kit's integrated clock gates for gate-level simulation.

// The enable latch is open while CLK is low and takes ENA or SE, as the
// Liberty's latch_posedge_precontrol gate does.
`define CLOCK_GATE_CELL(name) \
module name (GCLK, CLK, ENA, SE); \
  output GCLK; \
  input  CLK; \
  input  ENA; \
  input  SE; \
  reg    enable_latch; \
  always @* if (!CLK) enable_latch = ENA | SE; \
  assign GCLK = CLK & enable_latch; \
endmodule

`define CLOCK_GATE_FLAVOURS(size) \
`CLOCK_GATE_CELL(ICG``size``_ASAP7_75t_R) \
`CLOCK_GATE_CELL(ICG``size``_ASAP7_75t_L) \
`CLOCK_GATE_CELL(ICG``size``_ASAP7_75t_SL)

`CLOCK_GATE_FLAVOURS(x1)
`CLOCK_GATE_FLAVOURS(x2)
`CLOCK_GATE_FLAVOURS(x2p67DC)
`CLOCK_GATE_FLAVOURS(x3)
`CLOCK_GATE_FLAVOURS(x4)
`CLOCK_GATE_FLAVOURS(x4DC)
`CLOCK_GATE_FLAVOURS(x5)
`CLOCK_GATE_FLAVOURS(x5p33DC)
`CLOCK_GATE_FLAVOURS(x6p67DC)
`CLOCK_GATE_FLAVOURS(x8DC)

`undef CLOCK_GATE_FLAVOURS
`undef CLOCK_GATE_CELL
