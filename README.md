# Valbonne-RNG

Valbonne-RNG is the dual-channel CCSDS PN ranging correlator of a TT&C ground-station baseband
chip. Each channel folds its 10-bit samples by the six components of the ranging code (2, 7, 11,
15, 19 and 23 chips) into two-port SRAM banks, a shared 1,024-point FFT correlator finds the
phase of every component, and early, prompt and late correlators with a second-order loop then
track the composite code. Results leave on a 64-bit valid/ready stream, and control is AXI4-Lite
on a clock divided inside the block. The block is hardened flat as `valbonne_rng` on IHP SG13G2
with nine kit SRAMs, at 117.5 MHz, and delivered as two databases, the frozen one on the kit as
installed and the ECO one, which takes the later kit release, and a metal-only revision of the ECO
database.

![Routed layout](doc/images/routed.png)

## Targets and results

Release 1.2 is commit `2e53059`. It adds spare cells to the base layers of both databases and a
third level, the metal revision `valbonne_rng_metal`, which raises the revision field of `ID` to
0x02 by rewiring spares of the ECO database in the metal layers only. Release 1.1 (commit `8f896e2`)
and release 1.0 (commit `a16ef60`) can each be rebuilt by `make signoff` at their commit. The
figures below come from the whole sign-off runs with `--record` of the three levels at commit
ee4db88, all ending `SIGNOFF PASS` (`runs/signoff.csv`, `runs/spares.rst`, `runs/metal.rst`), and
from the own checks on the same layouts. `make signoff SIGNOFF_FLAGS=--release` on a clean checkout
of 2e53059 rebuilt the same DEFs, SPEFs and netlists, passed the three sign-off runs again with the
release bars and every own check, and left `git status` empty (`runs/release.rst`). The kit's extra
DRC rules on the GDS of the ECO database and of the metal revision give no marker
(`runs/drc_full.rst`). Timing is at the slow corner (1.08 V, 125 C) with 5% OCV for setup, at the
slow and fast corners for hold, on extracted parasitics; the ECO's and the metal revision's with
Metal2 to Metal5 capacitance raised by 10%. Figures marked "own" come from the project's own checks
(`doc/own_checks.rst`).

| Target | Limit | Frozen database | ECO database | Metal revision |
|---|---|---|---|---|
| Core clock `clk` | 8.51 ns, 0.26 ns setup and 50 ps hold uncertainty | setup slack 0.972 ns | setup slack 0.663 ns | setup slack 0.663 ns |
| Hold, both modes | 0 ns slack at slow and fast | 0.099 ns (func), 0.072 ns (shift), fast | 0.098 ns (func), 0.080 ns (shift), fast | 0.098 ns (func), 0.080 ns (shift), fast |
| AXI clock `axi_clk` | 17.02 ns, divided inside, synchronous | timed with `clk`, no exception | timed with `clk`, no exception | timed with `clk`, no exception |
| Scan shift | 40 ns, 8 chains | setup 18.756 ns; every chain flushed (own) | setup 18.756 ns; every chain flushed (own) | setup 18.756 ns; every chain flushed (own) |
| Port budgets | west 3.4 ns, east 4.3 ns, AXI 8.5 ns, scan 2.1 ns | met in every mode and corner | met in every mode and corner | met in every mode and corner |
| Port isolation | every port behind a buffer of its own | 0 violations (own) | 0 violations (own) | 0 violations (own) |
| Clock insertion delay | at most 2.7 ns | 2.137 ns over every sink (own) | 2.184 ns (own) | 2.186 ns (own) |
| Clock skew | at most 0.6 ns | 0.428 ns with SRAM clock pins (own) | 0.446 ns (own) | 0.447 ns (own) |
| Outline | 1.6:1, 52% starting utilization, die 3,530,000 to 3,555,000 um2 | 2,372.64 x 1,493.10 um die, 3,542,589 um2; 51.91% at start, 57.39% at the end | the frozen outline; 58.13% at the end | the frozen outline; 58.13% |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | no wire above Metal5, TopMetal2 empty | the same; grid unchanged (own) | the same; TopMetal1 and its vias unchanged |
| Static IR drop | at most 3% per rail | 0.149% (fed over the TopMetal1 straps) | 0.183% | 0.183% |
| Hold buffers | under 8% of cell area | 1.57% (own) | 3.17% (own) | 3.17% (own) |
| Throughput | 1 sample per 3 cycles per channel | 3.000 cycles per sample, both channels | 3.000 cycles per sample | 3.000 cycles per sample |
| Search time | at most 16,000 cycles | 12,477 cycles (longest) | 12,477 cycles | 12,477 cycles |
| Size | about 31,000 placed cells (corrected plan 29,300 synthesized, 37,000 placed) | 35,991 function cells and 1,064 spare cells placed; 29,168 synthesized | 37,625 function cells and 1,064 spares | the ECO's cells, 3 spares in use |
| Spare cells | every cell within 200 um of a spare of each kind | 76 groups, 183.6 um at worst, 0 faults (own) | 183.6 um, no spare changed (own) | 183.6 um; 0 cells added, removed, resized or moved |
| Banned cells of the later kit | none in the ECO database | 8,019 (census in `build/flow/reports/census.rpt`) | 0 (own) | 0 (own) |
| `ID` | 0x524E4701 in the base layers, 0x524E4702 in the metal revision | 0x524E4701 (bench) | 0x524E4701 (bench) | 0x524E4702 (bench, RTL and netlist) |
| DRC, LVS, antennas | clean | 0 markers (sign-off deck), matched, 0 violations | 0 markers (sign-off deck), matched, 0 violations | 0 markers (sign-off deck), matched, 0 violations |
| Kit's extra DRC rules | clean | not run on 1.2 (1.1: 0 markers) | 0 markers in tiling mode, 1 h 18 min | 0 markers in tiling mode, 2 h 19 min (`make drc-extra`, `runs/drc_full.rst`) |
| Power, bench workload | reported | 51.5 mW | 52.2 mW | 52.2 mW |

## Status

The three levels of release 1.2 are signed off. The whole runs with `--record` ended `SIGNOFF
PASS valbonne_rng: 30 passed`, `SIGNOFF PASS valbonne_rng_eco: 31 passed` and `SIGNOFF PASS
valbonne_rng_metal: 31 passed`, the last two with the comparison with their start database. The
own checks passed on the same layouts and refused every bad case. RTL freeze stands at commit
624882e; release 1.2 changes no RTL of the base design, and the metal revision's RTL change is
`eco/metal_revision.patch`.

Since 1.1, 76 groups of spare cells (two scan flops, NAND2, NOR2, inverter, buffer, MUX2, XOR2,
AOI21, two antenna diodes and three ties each) stand on a staggered grid over every
standard-cell region, with every input tied and every output open, the flops clocked by the tree
and on the scan chains (`doc/implementation.rst`, `runs/spares.rst`, findings DR-14 to DR-18).
They are 1,064 cells, 2.9% of the placed cells, and are counted apart from the function's cells.
The metal revision uses a spare inverter, NAND2 and tie of one group and changes no cell
(`runs/metal.rst`).

The kit update is taken by an ECO on the frozen layout: 8,019 banned instances were resized in
place to drive-2 cells, 1,633 hold buffers and one repair buffer were added, and the wires of the
changed nets were routed again, with no macro, spare, unresized cell, pin or grid shape moved
(`runs/eco.rst`, every change in `runs/eco_changes.txt`). The updated kit is derived from the
installed one by `make kit-update` (`runs/kit_update.rst`).

Hand-off views of the three levels (GDS, DEF, LEF abstract, Liberty at the slow, typical and fast
corners, netlists, SPEF, standalone SDC per mode) are built by `make handoff`; the LEF, Liberty and
SDC views are committed in `views/` and compared with the rebuilt ones by sign-off.
`doc/integration.rst` has the integration notes, with the spare cells and how to ask for a
metal-only change.

Open:

- The placed count is 35,991 function cells in the frozen database and 37,625 after the ECO,
  against the first plan's 31,000, and 1,064 spare cells on top. `FFT_WIDTH` stays at 18 because
  16 and 17 lose a search of the bench (`runs/fft_width.rst`), and the plan is corrected to about
  37,000 placed cells.
- The spare cells are 2.9% of the placed cells against the 2% first expected: the macros put 42 of
  the 68 grid points in keep-outs and the strips are narrower than a grid cell (`runs/spares.rst`).
- The static IR drop is computed with the block fed over all of its TopMetal1 straps, which
  stands for the chip's grid above them; the chip's share of the 3% is not known here.
- The kit's whole DRC deck without density rules (`make drc-full`, `runs/drc_full.rst`) was last
  run on the release 1.0 frozen GDS (4,608 `metal1_pin_Offgrid` markers, all inside the kit's 1P
  SRAM layouts); sign-off's own DRC run gave 0 markers on all three levels of 1.2. The extra rules
  were run on the ECO and metal GDS of 1.2, not on its frozen GDS.
- The density rules belong to the filled chip and were not run on the block, which has no metal
  fill.
- One mutant survives (`u_ch1.in_epoch` not reset); `tb/README.rst` shows why no test at the
  ports can see it.
- The timing models' setup of `s_axi_arvalid`, `s_axi_awvalid` and `s_axi_wvalid` reads 2.5 to
  4.3 ps later than the timer (pessimistic), for a reason not found; `make check-views` allows
  those three figures 5 ps by name.
- Sign-off's RTL check leaves one compare point (`u_ch0.u_nco.fraction[31]`) to random cycles; the
  equivalence check against the synthesized netlist is a full proof.
- GDS streams carry the time they were written, so their hashes differ from build to build;
  `make check-gds` compares their shapes with the DEF.

## Building and testing

The test command is `make ci`, which `.ci/run` calls on a clean checkout. It runs the reference
model's tests, the unit benches, a check that the committed bench vectors are what the model
gives now, the bad cases of the bench, the kit derivation and the view check, the sign-off
command's function checks (lock, design, bench, coverage, mutants), the layout flow through global
placement with the floorplan, scan, port and spare checks and their bad cases, the register query
of the clock stage on a tied spare clock, equivalence of the placed scan netlist with the RTL, and
the early sign-off of the placed design.

| Target | Result |
|---|---|
| `make synth` | netlist `build/synth/valbonne_rng.v` and its cell classes |
| `make place`, `make clock`, `make route` | the layout stages, each with its summary |
| `make final` | frozen database: DEF, netlist, GDS and cell census in `build/flow/` |
| `make kit-update` | the later kit release, derived from the installed kit into `build/kit_update/` |
| `make eco` | ECO database in `build/eco/`; `make eco-record` writes its record into `build/eco/record/`, and `make eco-record-update` copies it into `runs/` |
| `make metal-source`, `make metal-synth`, `make metal-bench` | the patched copy of the RTL, bench and interface in `build/metal/src/`, its reference netlist without banned cells, and its bench |
| `make metal` | metal revision in `build/metal/`; `make metal-record` writes its record, and `make metal-record-update` copies it into `runs/` |
| `make handoff [HANDOFF_NAME=eco\|metal]` | hand-off views in `build/handoff/NAME/`; `make views` copies the committed ones to `views/`, `make check-views` checks them |
| `make own-checks`, `make own-checks-eco`, `make own-checks-metal` | the project's own checks of each level |
| `make drc-full` | the kit's whole DRC deck without density rules, on the frozen GDS |
| `make drc-extra`, `make drc-extra-sram` | the kit's extra rules in tiling mode, window by window, on the frozen GDS (or the ECO's: `DRC_GDS=build/eco/final.gds DRC_DEF=build/eco/final.def DRC_EXTRA_DIR=build/eco/drc_extra`) and on the bare SRAMs |
| `make signoff` | the three levels and their views from the RTL, each with the sign-off command and the own checks; it compares the ECO and metal records with the committed ones and fails if it changed any file of the checkout |

`build/` may be a link to a folder outside the checkout. Every stage saves its database and
reruns only when the content of its inputs changes.

## Tools

The project needs the `signoff` command, which is its sign-off: only `SIGNOFF PASS` signs the
block off. Synthesis, layout, simulation and equivalence run through the variables and targets
of `tools/tools.mk`; `tools/README.rst` names the tools, their versions and which one runs each
step. OpenROAD draws the pictures, KLayout merges the GDS and runs the full DRC deck, Verilator
runs the benches, and the model needs Python 3.11 with NumPy and pytest. The PDK is IHP SG13G2
under `$PDK_ROOT`.

## Documents

- `doc/specification.rst`: the specification, with floorplan, clocking and the derivation of the
  main sizes and margins
- `doc/interface.rst`: ports, registers, result records and the outcome of colliding requests
- `doc/integration.rst`: outline, pins, clock, budgets, power and views for chip integration
- `doc/design_review.rst`: the review findings and the tests and runs that cover them
- `doc/implementation.rst`: floorplan, pins, power grid, spare cells, clock tree, scan, the ECO, the metal revision and flow
- `doc/own_checks.rst`: the project's own sign-off scripts
- `runs/`: the table of runs and a record of each run that decided something
