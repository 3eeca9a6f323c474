// Kit cells that read_liberty cannot model

// Latch on the low phase, then AND with the clock
`define SCAN_ICG(name) \
  module name (input CLK, input ENA, input SE, output GCLK); \
    reg enable_latched; \
    always @(CLK or ENA or SE) \
      if (!CLK) \
        enable_latched = ENA | SE; \
    assign GCLK = CLK & enable_latched; \
  endmodule

`SCAN_ICG(ICGx1_ASAP7_75t_L)
`SCAN_ICG(ICGx2_ASAP7_75t_L)
`SCAN_ICG(ICGx2p67DC_ASAP7_75t_L)
`SCAN_ICG(ICGx3_ASAP7_75t_L)
`SCAN_ICG(ICGx4_ASAP7_75t_L)
`SCAN_ICG(ICGx4DC_ASAP7_75t_L)
`SCAN_ICG(ICGx5_ASAP7_75t_L)
`SCAN_ICG(ICGx5p33DC_ASAP7_75t_L)
`SCAN_ICG(ICGx6p67DC_ASAP7_75t_L)
`SCAN_ICG(ICGx8DC_ASAP7_75t_L)
`SCAN_ICG(ICGx1_ASAP7_75t_SL)
`SCAN_ICG(ICGx2_ASAP7_75t_SL)
`SCAN_ICG(ICGx2p67DC_ASAP7_75t_SL)
`SCAN_ICG(ICGx3_ASAP7_75t_SL)
`SCAN_ICG(ICGx4_ASAP7_75t_SL)
`SCAN_ICG(ICGx4DC_ASAP7_75t_SL)
`SCAN_ICG(ICGx5_ASAP7_75t_SL)
`SCAN_ICG(ICGx5p33DC_ASAP7_75t_SL)
`SCAN_ICG(ICGx6p67DC_ASAP7_75t_SL)
`SCAN_ICG(ICGx8DC_ASAP7_75t_SL)

// Taps, fill and decoupling cells have no signal pins
module TAPCELL_ASAP7_75t_L;
endmodule

module TAPCELL_WITH_FILLER_ASAP7_75t_L;
endmodule

module FILLER_ASAP7_75t_L;
endmodule

module FILLERxp5_ASAP7_75t_L;
endmodule

module DECAPx1_ASAP7_75t_L;
endmodule

module DECAPx2_ASAP7_75t_L;
endmodule

module DECAPx2b_ASAP7_75t_L;
endmodule

module DECAPx4_ASAP7_75t_L;
endmodule

module DECAPx6_ASAP7_75t_L;
endmodule

module DECAPx10_ASAP7_75t_L;
endmodule
