// Simulation models of the kit's clock gates, which read_liberty leaves out:
// ICGx1_ASAP7_75t_R, ICGx3_ASAP7_75t_L and ICGx5_ASAP7_75t_L written out, and
// every other size and threshold that the tree's sizing and the routed clock
// ECO may choose (ICGx2 to ICGx8DC at L, R and SL), through the macro at the
// end. All have the same function.
module ICGx1_ASAP7_75t_R (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  // The latch starts closed, so a gated register sees no edge until its
  // enable has passed the latch in a low phase of the clock.
  reg enable_latched = 1'b0;

  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule

module ICGx3_ASAP7_75t_L (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  reg enable_latched = 1'b0;

  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule

module ICGx5_ASAP7_75t_L (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  reg enable_latched = 1'b0;

  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule

// One clock gate of the given name: a latch open while CLK is low, then an AND.
`define AMLA_ICG_MODEL(name) \
module name (input wire CLK, input wire ENA, input wire SE, output wire GCLK); \
  reg enable_latched = 1'b0; \
  always @(CLK or ENA or SE) if (!CLK) enable_latched = ENA | SE; \
  assign GCLK = CLK & enable_latched; \
endmodule

`AMLA_ICG_MODEL(ICGx1_ASAP7_75t_L)
`AMLA_ICG_MODEL(ICGx1_ASAP7_75t_SL)
`AMLA_ICG_MODEL(ICGx2_ASAP7_75t_L)
`AMLA_ICG_MODEL(ICGx2_ASAP7_75t_R)
`AMLA_ICG_MODEL(ICGx2_ASAP7_75t_SL)
`AMLA_ICG_MODEL(ICGx2p67DC_ASAP7_75t_L)
`AMLA_ICG_MODEL(ICGx2p67DC_ASAP7_75t_R)
`AMLA_ICG_MODEL(ICGx2p67DC_ASAP7_75t_SL)
`AMLA_ICG_MODEL(ICGx3_ASAP7_75t_R)
`AMLA_ICG_MODEL(ICGx3_ASAP7_75t_SL)
`AMLA_ICG_MODEL(ICGx4_ASAP7_75t_L)
`AMLA_ICG_MODEL(ICGx4_ASAP7_75t_R)
`AMLA_ICG_MODEL(ICGx4_ASAP7_75t_SL)
`AMLA_ICG_MODEL(ICGx4DC_ASAP7_75t_L)
`AMLA_ICG_MODEL(ICGx4DC_ASAP7_75t_R)
`AMLA_ICG_MODEL(ICGx4DC_ASAP7_75t_SL)
`AMLA_ICG_MODEL(ICGx5_ASAP7_75t_R)
`AMLA_ICG_MODEL(ICGx5_ASAP7_75t_SL)
`AMLA_ICG_MODEL(ICGx5p33DC_ASAP7_75t_L)
`AMLA_ICG_MODEL(ICGx5p33DC_ASAP7_75t_R)
`AMLA_ICG_MODEL(ICGx5p33DC_ASAP7_75t_SL)
`AMLA_ICG_MODEL(ICGx6p67DC_ASAP7_75t_L)
`AMLA_ICG_MODEL(ICGx6p67DC_ASAP7_75t_R)
`AMLA_ICG_MODEL(ICGx6p67DC_ASAP7_75t_SL)
`AMLA_ICG_MODEL(ICGx8DC_ASAP7_75t_L)
`AMLA_ICG_MODEL(ICGx8DC_ASAP7_75t_R)
`AMLA_ICG_MODEL(ICGx8DC_ASAP7_75t_SL)
