#!/usr/bin/env python3
"""Write stand-ins for units that rtl/ does not define yet, and print the source list of dso_top."""

import argparse
import re
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent

HEADER = "// Stand-in made by flow/standins.py until rtl/ defines this unit. Not part of the design.\n"

ADC_CAPTURE = HEADER + """module adc_capture
  import dso_pkg::*;
#(
  parameter int ADC = 0
) (
  input  logic           [7:0]  adc_d,
  input  logic                  adc_dco,
  output logic                  adc_csb,
  output logic                  adc_sclk,
  output logic                  adc_sdio_o,
  output logic                  adc_sdio_oe,
  input  logic                  adc_sdio_i,
  output logic                  adc_sync,
  input  logic                  clk_ctrl,
  input  logic                  rst_ctrl,
  input  logic                  clk_trig,
  input  logic                  rst_trig,
  input  logic                  trig_pll_locked,
  input  logic           [60:0] block_index,
  output logic      [7:0][7:0]  out_x,
  output logic                  out_valid,
  output logic                  retrain_pulse,
  input  bus_req_t              bus_req,
  output bus_rsp_t              bus_rsp,
  output logic                  bus_ready,
  output logic                  adc_clk
);

  // The upper ADC of each side uses the capture primitives of the real unit,
  // so that place and route checks its data clock pin, edge clock and lanes.
  // The lower ADC takes X1 gearing on the data clock, because nextpnr gives the
  // first edge clock of every bank index 0 and the two CLKDIVF of a side need
  // index 0 and 1.
  logic            clk_capture;
  logic [7:0][3:0] lane;

  if (ADC == 0 || ADC == 2) begin : g_x2
    logic eclk;

    ECLKSYNCB eclk_sync (.ECLKI(adc_dco), .STOP(1'b0), .ECLKO(eclk));
    CLKDIVF #(.DIV("2.0")) divider (.CLKI(eclk), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(clk_capture));

    for (genvar i = 0; i < 8; i++) begin : g_lane
      IDDRX2F gearing (
        .D(adc_d[i]), .SCLK(clk_capture), .ECLK(eclk), .RST(1'b0), .ALIGNWD(1'b0),
        .Q0(lane[i][0]), .Q1(lane[i][1]), .Q2(lane[i][2]), .Q3(lane[i][3])
      );
    end
  end else begin : g_x1
    logic [7:0][1:0] pair;
    logic [7:0][1:0] pair_last;

    assign clk_capture = adc_dco;

    for (genvar i = 0; i < 8; i++) begin : g_lane
      IDDRX1F gearing (.D(adc_d[i]), .SCLK(adc_dco), .RST(1'b0), .Q0(pair[i][0]), .Q1(pair[i][1]));
      always_ff @(posedge adc_dco)
        pair_last[i] <= pair[i];
      assign lane[i] = {pair[i], pair_last[i]};
    end
  end

  logic [3:0][7:0] word;

  always_ff @(posedge clk_capture)
    for (int s = 0; s < 4; s++)
      for (int b = 0; b < 8; b++)
        word[s][b] <= lane[b][s];

  always_ff @(posedge clk_trig) begin
    out_x     <= {word, out_x[7:4]};
    out_valid <= !rst_trig && trig_pll_locked;
  end

  assign retrain_pulse = 1'b0;
  assign adc_csb       = 1'b1;
  assign adc_sclk      = 1'b0;
  assign adc_sdio_o    = 1'b0;
  assign adc_sdio_oe   = 1'b0;
  assign adc_sync      = block_index[0];
  assign bus_ready     = !rst_ctrl;

  always_ff @(posedge clk_ctrl)
    bus_rsp <= {bus_req.en, 1'b0, {30'd0, ^word, adc_sdio_i} ^ 32'(ADC)};

  assign adc_clk = clk_capture;

  logic unused;
  assign unused = ^{block_index, bus_req};

endmodule
"""

TRIG_CORE = HEADER + """module trig_core
  import dso_pkg::*;
#(
  parameter logic [63:0] INDEX_START = 64'd0
) (
  input  logic                 clk_trig,
  input  logic                 rst_trig,
  input  logic [8:0]            rst_trig_copy,
  input  logic                 clk_ctrl,
  input  logic                 rst_ctrl,
  input  logic                 clk_sys,
  input  logic [3:0][7:0][7:0] chan_x,
  input  logic [3:0]           chan_valid,
  input  logic [3:0]           retrain_pulse,
  output logic [60:0]          block_index,
  input  bus_req_t             bus_req,
  output bus_rsp_t             bus_rsp,
  output logic                 bus_ready,
  input  logic [3:0]            ring_rd_en,
  input  logic [3:0][12:0]      ring_rd_addr,
  output logic [3:0][63:0]      ring_rd_data,
  output logic [3:0][1:0]       ring_rd_valid,
  input  logic [3:0]            sym_rd_en,
  input  logic [3:0][8:0]       sym_rd_addr,
  output logic [3:0][71:0]      sym_rd_data,
  output logic                 armed,
  output logic [3:0]            ring_frozen
);

  always_ff @(posedge clk_trig) begin
    if (rst_trig)
      block_index <= INDEX_START[63:3];
    else
      block_index <= block_index + 1'b1;
    armed <= ^{chan_x, chan_valid, retrain_pulse};
  end

  always_ff @(posedge clk_sys)
    for (int c = 0; c < 4; c++) begin
      if (ring_rd_en[c])
        ring_rd_data[c] <= chan_x[c] ^ {51'd0, ring_rd_addr[c]};
      if (sym_rd_en[c])
        sym_rd_data[c] <= {63'd0, sym_rd_addr[c]};
    end

  assign ring_frozen = '0;
  assign ring_rd_valid = '0;

  assign bus_ready = !rst_ctrl;

  always_ff @(posedge clk_ctrl)
    bus_rsp <= {bus_req.en, 1'b0, 32'd0};

  logic unused;
  assign unused = ^bus_req;

endmodule
"""

STANDINS = {"adc_capture": ADC_CAPTURE, "trig_core": TRIG_CORE}


def defined_modules(files):
    names = set()
    for path in files:
        names.update(re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.M))
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out_dir", type=Path)
    parser.add_argument("--units", choices=["real"], default="real",
                        help="every file in rtl/, with stand-ins only for missing units")
    args = parser.parse_args()
    rtl = REPO / "rtl"
    package = rtl / "pkg" / "dso_pkg.sv"
    sources = sorted(rtl.glob("**/*.sv"))
    packages = [p for p in sources if p.name.endswith("_pkg.sv") and p != package]
    others = [p for p in sources if not p.name.endswith("_pkg.sv")]
    files = [package] + packages + others
    out_dir = args.out_dir
    out_dir.mkdir(parents=True, exist_ok=True)
    defined = defined_modules(files)
    for name, text in STANDINS.items():
        target = out_dir / f"{name}.sv"
        if name in defined:
            target.unlink(missing_ok=True)
            continue
        if not target.exists() or target.read_text() != text:
            target.write_text(text)
        files.append(target)
    print("\n".join(str(p) for p in files))


if __name__ == "__main__":
    main()
