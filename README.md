# Valbonne-RNG

Valbonne-RNG is the dual-channel CCSDS PN ranging correlator of a TT&C ground-station baseband
chip. Each channel folds its 10-bit samples by the six components of the ranging code (2, 7, 11,
15, 19 and 23 chips) into two-port SRAM banks, a shared 1,024-point FFT correlator finds the
phase of every component, and early, prompt and late correlators with a second-order loop then
track the composite code. Results leave on a 64-bit valid/ready stream, and control is AXI4-Lite
on a clock divided inside the block. The block is hardened flat as `valbonne_rng` on IHP SG13G2
with nine kit SRAMs, at 117.5 MHz, and delivered as two databases: the frozen one on the kit as
installed, and the ECO one, which takes the later kit release.

![Routed layout](doc/images/routed.png)

## Targets and results

Release 1.1 is commit `8f896e2`. It isolates every port of both databases by a buffer of its own,
which release 1.0 (commit `a16ef60`, still rebuilt by `make signoff` at that commit) did not, and
makes `make signoff` leave the checkout unchanged; the kit's extra DRC rules, run on both of its
GDS files at commit a1189d9 with the same DEFs, give no marker (`runs/drc_full.rst`). The figures below come from the whole sign-off
runs with `--record` of the rebuilt databases (`runs/ports.rst`, `runs/signoff.csv`), both ending
`SIGNOFF PASS`. `make signoff SIGNOFF_FLAGS=--release` on a clean checkout of 8f896e2 rebuilt
the same DEFs, SPEFs and netlists, passed both sign-off runs again with the release bars and
every own check, and left `git status` empty (`runs/release.rst`). Timing is at the slow corner (1.08 V, 125 C) with 5% OCV for setup, at the slow
and fast corners for hold, on extracted parasitics; the ECO's with Metal2 to Metal5 capacitance
raised by 10%. Figures marked "own" come from the project's own checks on the same layouts
(`doc/own_checks.rst`).

| Target | Limit | Frozen database | ECO database |
|---|---|---|---|
| Core clock `clk` | 8.51 ns, 0.26 ns setup and 50 ps hold uncertainty | setup slack 1.031 ns | setup slack 0.681 ns |
| Hold, both modes | 0 ns slack at slow and fast | 0.108 ns (func), 0.094 ns (shift), fast | 0.103 ns (func), 0.103 ns (shift), fast |
| AXI clock `axi_clk` | 17.02 ns, divided inside, synchronous | timed with `clk`, no exception | timed with `clk`, no exception |
| Scan shift | 40 ns, 8 chains | setup 18.616 ns; every chain flushed (own) | setup 18.509 ns; every chain flushed (own) |
| Port budgets | west 3.4 ns, east 4.3 ns, AXI 8.5 ns, scan 2.1 ns | met in every mode and corner | met in every mode and corner |
| Port isolation | every port behind a buffer of its own | 0 violations (own) | 0 violations (own) |
| Clock insertion delay | at most 2.7 ns | 2.125 ns over every sink (own) | 2.173 ns over every sink (own) |
| Clock skew | at most 0.6 ns | 0.444 ns with SRAM clock pins (own) | 0.465 ns (own) |
| Outline | 1.6:1, 52% starting utilization, die 3,530,000 to 3,555,000 um2 | 2,372.64 x 1,493.10 um die, 3,542,589 um2; 51.91% at start, 56.77% at the end | the frozen outline; 57.51% at the end |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | no wire above Metal5, TopMetal2 empty | the same; grid unchanged (own) |
| Static IR drop | at most 3% per rail | 0.120% (fed over the TopMetal1 straps) | 0.123% |
| Hold buffers | under 8% of cell area | 1.44% (own) | 3.02% (own) |
| Throughput | 1 sample per 3 cycles per channel | 3.000 cycles per sample, both channels | 3.000 cycles per sample |
| Search time | at most 16,000 cycles | 12,477 cycles (longest) | 12,477 cycles |
| Size | about 31,000 placed cells (corrected plan 29,300 synthesized, 37,000 placed) | 36,019 placed cells, 29,168 synthesized | 37,592 placed cells |
| Banned cells of the later kit | none in the ECO database | 8,220 (census in `build/flow/reports/census.rpt`) | 0 (own) |
| DRC, LVS, antennas | clean | 0 markers (sign-off deck), matched, 0 violations | 0 markers (sign-off deck), matched, 0 violations |
| Kit's extra DRC rules | clean | 0 markers in tiling mode, 2 h 27 min (`make drc-extra`) | 0 markers in tiling mode, 2 h 30 min |
| Power, bench workload | reported | 49.0 mW | 49.8 mW |

## Status

Both databases of release 1.1 are signed off. The whole runs with `--record` ended `SIGNOFF
PASS valbonne_rng: 30 passed` and `SIGNOFF PASS valbonne_rng_eco: 31 passed`, with the
die-area goal and, for the ECO, the comparison with the frozen layout. The own checks passed on
the same layouts and refused every bad case. `runs/ports.rst`, `runs/eco.rst` and
`runs/release.rst` are the records. RTL freeze stands at commit 624882e; release 1.1 changes no
RTL.

Since 1.0, every signal port has an `sg13g2_buf_4` of its own at its pin, with nothing else on
the port's net. In 1.0 block logic sat on 25 output nets and scan inputs on 75, no `scan_out`
had a buffer and three shared nets with AXI outputs, and repair cells stood in for 29 port buffers
(`runs/ports.rst`, finding DR-13). The timing models now agree with the timer within 2 ps for
setup and hold and 5 ps for clock-to-output, but for two setup figures listed below. The ECO record is written into the
build and compared with the committed one, and `make signoff` fails if it changes the checkout.

The kit update is taken by an ECO on the frozen layout: 8,220 banned instances were resized in
place to drive-2 cells, 1,572 hold buffers and one repair buffer were added, and the wires of the
changed nets were routed again, with no macro, unresized cell, pin or grid shape moved
(`runs/eco.rst`, every change in `runs/eco_changes.txt`). The updated kit is derived from the
installed one by `make kit-update` (`runs/kit_update.rst`).

Hand-off views of both databases (GDS, DEF, LEF abstract, Liberty at the slow, typical and fast
corners, netlists, SPEF, standalone SDC per mode) are built by `make handoff`; the LEF, Liberty and
SDC views are committed in `views/` and compared with the rebuilt ones by sign-off.
`doc/integration.rst` has the integration notes.

Open:

- The placed count is 36,019 cells in the frozen database and 37,592 after the ECO, against the
  first plan's 31,000. `FFT_WIDTH` stays at 18 because 16 and 17 lose a search of the bench
  (`runs/fft_width.rst`), and the plan is corrected to about 37,000 placed cells.
- The static IR drop is computed with the block fed over all of its TopMetal1 straps, which
  stands for the chip's grid above them; the chip's share of the 3% is not known here.
- The kit's whole DRC deck without density rules (`make drc-full`, `runs/drc_full.rst`): its 37
  tables of ordinary rules on the release 1.0 frozen GDS give only 4,608 `metal1_pin_Offgrid`
  markers, all inside the kit's 1P SRAM layouts and the same count as on the bare SRAMs. It was
  not run again on the 1.1 GDS; sign-off's own DRC run gave 0 markers on both.
- The density rules belong to the filled chip and were not run on the block, which has no metal
  fill.
- One mutant survives (`u_ch1.in_epoch` not reset); `tb/README.rst` shows why no test at the
  ports can see it.
- The timing models' setup of `s_axi_arvalid` and `s_axi_awvalid` reads 2.5 to 4.1 ps later than
  the timer (pessimistic), for a reason not found; `make check-views` allows those two figures
  5 ps by name (`runs/ports.rst`).
- GDS streams carry the time they were written, so their hashes differ from build to build;
  `make check-gds` compares their shapes with the DEF.

## Building and testing

The test command is `make ci`, which `.ci/run` calls on a clean checkout. It runs the reference
model's tests, the unit benches, a check that the committed bench vectors are what the model
gives now, the bad cases of the bench, the kit derivation and the view check, the sign-off
command's function checks (lock, design, bench, coverage, mutants), the layout flow through global
placement with the floorplan and scan checks, equivalence of the placed scan netlist with the
RTL, and the early sign-off of the placed design.

| Target | Result |
|---|---|
| `make synth` | netlist `build/synth/valbonne_rng.v` and its cell classes |
| `make place`, `make clock`, `make route` | the layout stages, each with its summary |
| `make final` | frozen database: DEF, netlist, GDS and cell census in `build/flow/` |
| `make kit-update` | the later kit release, derived from the installed kit into `build/kit_update/` |
| `make eco` | ECO database in `build/eco/`; `make eco-record` writes its record into `build/eco/record/`, and `make eco-record-update` copies it into `runs/` |
| `make handoff [HANDOFF_NAME=eco]` | hand-off views in `build/handoff/frozen/` or `build/handoff/eco/`; `make views` copies the committed ones to `views/`, `make check-views` checks them |
| `make own-checks`, `make own-checks-eco` | the project's own checks of each database |
| `make drc-full` | the kit's whole DRC deck without density rules, on the frozen GDS |
| `make drc-extra`, `make drc-extra-sram` | the kit's extra rules in tiling mode, window by window, on the frozen GDS (or the ECO's: `DRC_GDS=build/eco/final.gds DRC_DEF=build/eco/final.def DRC_EXTRA_DIR=build/eco/drc_extra`) and on the bare SRAMs |
| `make signoff` | both databases and their views from the RTL, each with the sign-off command and the own checks; it compares the ECO record with the committed one and fails if it changed any file of the checkout |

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
- `doc/implementation.rst`: floorplan, pins, power grid, clock tree, scan and flow
- `doc/own_checks.rst`: the project's own sign-off scripts
- `runs/`: the table of runs and a record of each run that decided something
