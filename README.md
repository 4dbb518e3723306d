# gldpc_dec: layered GLDPC soft decoder macro

`gldpc_dec` decodes a quasi-cyclic generalized LDPC code of 16,384 bits at rate 7/8, built from 256
extended Hamming (128,120) subcodes in 16 layers. Sixteen lanes each form priors, keep a sorted list of
their least reliable bits, and evaluate 16 Chase test patterns per subcode. A hazard unit forwards
pending posterior writes and stalls reads of columns not yet written. The block is hardened in ASAP7
for 1.06 GHz with nine SRAM macros. Four copies abut in a row of the SSD controller, and
`gldpc_pair` (two abutted copies) proves the seam.

The design is not signed off. The RTL, reference model and testbenches are complete and pass; the
physical flow ends at detailed placement. Open items are listed in `signoff/pending`.

![gldpc_dec after detailed placement](runs/gldpc_dec_placed.png)

## Targets and results

Measured figures come from the runs named in the last column (records in `runs/`).

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS, 5% OCV | 943.3 ps | setup met at placement, ideal clocks, worst `clk` endpoint +49.2 ps | placement P4 |
| AXI4-Lite clock | 1,886.6 ps | met at placement, worst +311.2 ps | placement P4 |
| chain pass-through | at most 3 cycles | 3 | bench `+test=workload` |
| turnaround | at most 32 cycles | 29 | bench `+test=workload` |
| iteration | at most 2,150 cycles | 2,112 | bench `+test=workload` |
| insertion delay, skew | 350 ps, 80 ps | `clk` at SS: 435 ps latest, 165 ps spread (missed) | clock-tree trial T1 |
| SLVT share | at most 32% | 0.0% | placement P4 |
| starting utilization | 54% | 53.9% at the floorplan | placement P4 |
| aspect | about 1.6:1, long in x | 260.93 x 163.08 um (1.600) | placement P4 |
| routing layers | M1 to M7 | set in the flow; not routed yet | |
| static IR drop | 0.7% in the block | not measured | |
| Liberty views | SS, TT, FF within 3% or 10 ps | not built | |
| placed cells | about 50,000 | 70,801 at `LIST_SIZE` 5 (over the target); 67,491 synthesized | placement P4, CI run C1 |

## Layout of the repository

| path | content |
|---|---|
| `rtl/` | SystemVerilog of `gldpc_dec` and `gldpc_pair` |
| `models/` | simulation models of the three SRAM macros (overwriting writes) |
| `model/` | code tables, schedule simulator, reference decoder, vector writer |
| `tests/cases/` | vectors written by `model/gldpc_vectors.py` |
| `tests/model/` | unit tests of the reference model |
| `tb/` | testbenches of both levels and the four-state reset run |
| `constraints/` | SDC of both levels, modes `func` and `shift` |
| `flow/` | Yosys and OpenROAD scripts, one per stage, driven by `flow/flow.mk` |
| `scripts/` | the project's own checks (floorplan and scan targets) |
| `signoff/`, `designs/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | runs table, run records, layout picture |

## Tools

The project needs the `signoff` command (the sign-off judge of this project; only `SIGNOFF PASS` is
signed off), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, Python 3 with NumPy and
pytest, and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`.

## Test command

    make ci

It runs the model's unit tests, both levels' benches, coverage and mutants through `signoff run
--only`, the four-state reset run in Icarus, the flow through global placement of `gldpc_dec`, the
floorplan and scan check (`scripts/check_floorplan.tcl`), and `signoff run --early` on the placed
block and on the pair's netlist.
`make flow-place` builds the block through detailed placement alone; `make vectors` rewrites the
vectors. The build folder `build/` is not kept in the repository.

## Status

- RTL: not frozen. `LIST_SIZE` is 5; the trial placement at 6 gave 77,053 placed cells.
- Function: all nine block bench runs and three pair runs pass; block coverage and mutants pass;
  pair mutants are at 80% of 30 (open).
- Layout: floorplan, power grid, scan insertion (16 chains), placement and timing repair. A first
  clock-tree trial (`make flow-cts`, run T1) meets setup and hold at placement parasitics but misses
  the insertion and skew targets of `clk` (435 ps and 165 ps at SS). Routing, GDS, views and the
  pair's layout are not built.
