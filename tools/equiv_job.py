#!/usr/bin/env python3
"""Write the equivalence job of a placed netlist against its RTL reference."""
import argparse

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--block", required=True)
parser.add_argument("--libs", required=True, help="Liberty files, blank separated")
parser.add_argument("--stages", required=True, help="stages folder of the synthesis run")
parser.add_argument("--clocks", default="clk")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--wall", type=int, default=1800)
args = parser.parse_args()

libs = ", ".join("'%s'" % lib for lib in args.libs.split())
clocks = ", ".join("'%s'" % clock for clock in args.clocks.split())
print("""input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '{block}'
verilog_design2_top: '{block}'
liberty_files: [{libs}]
mode: replace
golden_x: free
coarse_cells: true
clock: [{clocks}]
constants: {{scan_en: 0}}
ignored_cells: ['TAPCELL_ASAP7_75t_R']
hints: ['{stages}']
threads: {threads}
budget_wall_s: {wall}""".format(block=args.block, libs=libs, clocks=clocks, stages=args.stages,
                                  threads=args.threads, wall=args.wall))
