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

Release 1.0 is commit `a16ef60`. `make signoff SIGNOFF_FLAGS=--release` on a clean checkout of
it rebuilt both databases and their views and ended `SIGNOFF PASS` for `signoff/valbonne_rng.toml`
(frozen database) and `signoff/valbonne_rng_eco.toml` (ECO database), with the release bars and
every own check passing (`runs/release.rst`). The figures below are those of that run, which
equal the recorded runs of `runs/closure.rst` and `runs/eco.rst` (`runs/signoff.csv`). Timing is at the
slow corner (1.08 V, 125 C) with 5% OCV for setup, at the slow and fast corners for hold, on
extracted parasitics; the ECO's with Metal2 to Metal5 capacitance raised by 10%. Figures marked
"own" come from the project's own checks on the same layouts (`doc/own_checks.rst`).

| Target | Limit | Frozen database | ECO database |
|---|---|---|---|
| Core clock `clk` | 8.51 ns, 0.26 ns setup and 50 ps hold uncertainty | setup slack 0.973 ns | setup slack 0.739 ns |
| Hold, both modes | 0 ns slack at slow and fast | 0.104 ns (func), 0.093 ns (shift), fast | 0.101 ns (func), 0.101 ns (shift), fast |
| AXI clock `axi_clk` | 17.02 ns, divided inside, synchronous | timed with `clk`, no exception | timed with `clk`, no exception |
| Scan shift | 40 ns, 8 chains | setup 18.569 ns; every chain flushed (own) | setup 18.443 ns; every chain flushed (own) |
| Port budgets | west 3.4 ns, east 4.3 ns, AXI 8.5 ns, scan 2.1 ns | met in every mode and corner | met in every mode and corner |
| Clock insertion delay | at most 2.7 ns | 2.172 ns over every sink (own) | 2.223 ns over every sink (own) |
| Clock skew | at most 0.6 ns | 0.489 ns with SRAM clock pins (own), 0.194 ns over registers | 0.517 ns (own), 0.201 ns over registers |
| Outline | 1.6:1, 52% starting utilization, die 3,530,000 to 3,555,000 um2 | 2,372.64 x 1,493.10 um die, 3,542,589 um2; 51.91% at start, 56.68% at the end | the frozen outline; 57.40% at the end |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | no wire above Metal5, TopMetal2 empty | the same; grid unchanged (own) |
| Static IR drop | at most 3% per rail | 0.113% (fed over the TopMetal1 straps) | 0.112% |
| Hold buffers | under 8% of cell area | 1.50% (own) | 3.08% (own) |
| Throughput | 1 sample per 3 cycles per channel | 3.000 cycles per sample, both channels | 3.000 cycles per sample |
| Search time | at most 16,000 cycles | 12,477 cycles (longest) | 12,477 cycles |
| Size | about 31,000 placed cells (corrected plan 29,300 synthesized, 37,000 placed) | 35,630 placed cells, 29,168 synthesized | 37,192 placed cells |
| Banned cells of the later kit | none in the ECO database | 7,911 (census in `runs/closure.rst`) | 0 (own) |
| DRC, LVS, antennas | clean | 0 markers (sign-off deck), matched, 0 violations | 0 markers (sign-off deck), matched, 0 violations |
| Power, bench workload | reported | 48.9 mW | 49.6 mW |

## Status

Both databases are signed off, and release 1.0 is commit a16ef60. The whole runs with
`--record` ended `SIGNOFF PASS valbonne_rng: 30 passed` and `SIGNOFF PASS valbonne_rng_eco: 31
passed`, with the die-area goal and, for the ECO, the comparison with the frozen layout; the
clean-checkout release run of a16ef60 rebuilt the same DEFs, SPEFs and netlists and passed again
with the release bars. The own checks passed on the same layouts and refused every bad case.
`runs/closure.rst`, `runs/eco.rst` and `runs/release.rst` are the records. RTL freeze
stands at commit 624882e, which normalized the discriminator after review finding DR-12, with
the outline of the table above, which the floorplan now takes as fixed values.

The kit update is taken by an ECO on the frozen layout: 7,911 banned instances were resized in
place to drive-2 cells, 1,561 hold buffers and one antenna diode were added, and the wires of the
changed nets were routed again, with no macro, unresized cell, pin or grid shape moved
(`runs/eco.rst`, every change in `runs/eco_changes.txt`). The updated kit is derived from the
installed one by `make kit-update` (`runs/kit_update.rst`).

Hand-off views of both databases (GDS, DEF, LEF abstract, Liberty at the slow, typical and fast
corners, netlists, SPEF, standalone SDC per mode) are built by `make handoff`; the LEF, Liberty and
SDC views are committed in `views/` and compared with the rebuilt ones by sign-off.
`doc/integration.rst` has the integration notes.

Open:

- The placed count is 35,630 cells in the frozen database and 37,192 after the ECO, against the
  first plan's 31,000. `FFT_WIDTH` stays at 18 because 16 and 17 lose a search of the bench
  (`runs/fft_width.rst`), and the plan is corrected to about 37,000 placed cells.
- The static IR drop is computed with the block fed over all of its TopMetal1 straps, which
  stands for the chip's grid above them; the chip's share of the 3% is not known here.
- The kit's whole DRC deck without density rules (`make drc-full`, `runs/drc_full.rst`): its 37
  tables of ordinary rules on the frozen GDS give only 4,608 `metal1_pin_Offgrid` markers, all
  inside the kit's 1P SRAM layouts and the same count as on the bare SRAMs. Its extra rules had
  not finished after 3 h 45 min and are not known, for either GDS; sign-off runs the deck
  without them.
- The density rules belong to the filled chip and were not run on the block, which has no metal
  fill.
- One mutant survives (`u_ch1.in_epoch` not reset); `tb/README.rst` shows why no test at the
  ports can see it.
- The Liberty timing models read pessimistic on about 13 ports whose paths cross a net that also
  drives another output, up to 1.44 ns of clock-to-output at `s_axi_rdata[31]`
  (`doc/integration.rst`).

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
