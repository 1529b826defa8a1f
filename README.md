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

Release 1.3 is commit `6588c85`, whose release run from a clean clone ended `SIGNOFF PASS` on
all three levels (`runs/release.rst`). It lowers the block's power on the bench workload from
51.5 mW to 29.7 mW (frozen) and from 52.2 mW to 30.4 mW (ECO and metal revision), against the
goal of 44.0 mW at every level, at the same function, clock, outline and targets. Release 1.2
(commit `2e53059`), 1.1 (`8f896e2`) and 1.0 (`a16ef60`) can each be rebuilt by `make signoff`
at their commit, and each is checked against the limits of its own commit. The figures below come
from the whole sign-off runs with `--record` of the three levels of 1.3, all ending `SIGNOFF PASS`
(`runs/signoff.csv`, `runs/power.rst`, `runs/eco.rst`, `runs/metal.rst`), and from the own checks
on the same layouts, built at commit a5cbf40 with the metal revision's bench copy of 6bd1eba; the
release run at 6588c85 rebuilt the same three DEFs, byte for byte, with the same figures.
Timing is at the slow corner (1.08 V, 125 C) with 5% OCV for setup, at the slow
and fast corners for hold, on extracted parasitics; the ECO's and the metal revision's with Metal2
to Metal5 capacitance raised by 10%. Figures marked "own" come from the project's own checks
(`doc/own_checks.rst`).

| Target | Limit | Frozen database | ECO database | Metal revision |
|---|---|---|---|---|
| Power, bench workload | at most 44.0 mW (typical corner, functional mode) | 29.680 mW; 41.0 mW with the SRAMs counted (own) | 30.353 mW; 41.7 mW counted (own) | 30.353 mW; 41.7 mW counted (own) |
| Core clock `clk` | 8.51 ns, 0.26 ns setup and 50 ps hold uncertainty | setup slack 0.885 ns | setup slack 0.643 ns | setup slack 0.643 ns |
| Hold, both modes | 0 ns slack at slow and fast | 0.101 ns (func), 0.081 ns (shift), fast | 0.088 ns (func), 0.060 ns (shift), fast | 0.088 ns (func), 0.060 ns (shift), fast |
| AXI clock `axi_clk` | 17.02 ns, divided inside, synchronous | timed with `clk`, no exception | timed with `clk`, no exception | timed with `clk`, no exception |
| Scan shift | 40 ns, 8 chains | setup 18.488 ns; every chain flushed (own) | setup 18.439 ns; every chain flushed (own) | setup 18.439 ns; every chain flushed (own) |
| Port budgets | west 3.4 ns, east 4.3 ns, AXI 8.5 ns, scan 2.1 ns | met in every mode and corner | met in every mode and corner | met in every mode and corner |
| Port isolation | every port behind a buffer of its own | 0 violations (own) | 0 violations (own) | 0 violations (own) |
| Clock insertion delay | at most 2.7 ns | 2.297 ns over every sink (own) | 2.345 ns (own) | 2.345 ns (own) |
| Clock skew | at most 0.6 ns | 0.486 ns with SRAM clock pins and every gated register (own) | 0.513 ns (own) | 0.513 ns (own) |
| Outline | 1.6:1, 52% starting utilization, die 3,530,000 to 3,555,000 um2 | 2,372.64 x 1,493.10 um die, 3,542,589 um2; 52.57% at start, 57.76% at the end | the frozen outline; 58.45% at the end | the frozen outline |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | no wire above Metal5, TopMetal2 empty | the same; grid unchanged (own) | the same; TopMetal1 and its vias unchanged |
| Static IR drop | at most 3% per rail | 0.097% VDD, 0.100% VSS (fed over the TopMetal1 straps) | 0.098%, 0.106% | 0.098%, 0.106% |
| Hold buffers | under 8% of cell area | 1.53% (own) | 2.87% (own) | 2.87% (own) |
| Throughput | 1 sample per 3 cycles per channel | 3.000 cycles per sample, both channels | 3.000 cycles per sample | 3.000 cycles per sample |
| Search time | at most 16,000 cycles | 12,417 cycles (longest) | 12,417 cycles | 12,417 cycles |
| Size | about 31,000 placed cells (corrected plan 29,300 synthesized, 37,000 placed) | 36,829 function cells and 1,064 spare cells placed; 29,986 synthesized | 38,265 function cells and 1,064 spares | the ECO's cells, 3 spares in use |
| Spare cells | every cell within 200 um of a spare of each kind | 76 groups, 182.5 um at worst, 0 faults (own) | 182.5 um, no spare changed (own) | 182.5 um; 0 cells added, removed, resized or moved |
| Banned cells of the later kit | none in the ECO database | 8,169 (census in `build/flow/reports/census.rpt`) | 0 (own) | 0 (own) |
| `ID` | 0x524E4701 in the base layers, 0x524E4702 in the metal revision | 0x524E4701 (bench) | 0x524E4701 (bench) | 0x524E4702 (bench, RTL and netlist) |
| DRC, LVS, antennas | clean | 0 markers (sign-off deck), matched, 0 violations | 0 markers (sign-off deck), matched, 0 violations | 0 markers (sign-off deck), matched, 0 violations |
| Kit's extra DRC rules | clean | 0 markers, all 272 rules in tiling mode (`runs/drc_full.rst`) | 0 markers | 0 markers |

## Status

The three levels of release 1.3 are signed off. The whole runs with `--record` ended `SIGNOFF
PASS valbonne_rng: 30 passed`, `SIGNOFF PASS valbonne_rng_eco: 31 passed` and `SIGNOFF PASS
valbonne_rng_metal: 31 passed`, the last two with the comparison with their start database. The
own checks passed on the same layouts and refused every bad case. The release run from a clean
clone of 6588c85 ended with the same three verdicts and the same DEFs. Every RTL change of 1.3 names
the breakdown that motivated it in its commit message.

Since 1.2 (`runs/power.rst`, findings DR-19 to DR-22 in `doc/design_review.rst`):

- Each transform runs as five passes of two radix-2 stages on groups of four points held in
  registers, so a search makes 23,554 + N accesses of the spectrum banks instead of 44,034 + N;
  each butterfly keeps its arithmetic, and the results match by the bit. Each twiddle factor is
  read once for every run of groups that uses it: 2,046 reads a search instead of 10,240. The
  longest search takes 12,417 cycles (12,477 before).
- The SRAMs' WEN and REN pins are low in idle cycles; the capture registers, the fold lanes'
  pipelines and the butterfly's stage registers load only with work, which gives synthesis 703
  register-bank gates for 5,432 bits (512 for 3,946 before); a fold lane skips the read of a
  kept sum and still writes every update at read + 3.
- The single root buffer behind each inferred gate takes the leaf master `sg13g2_buf_4` instead of
  `sg13g2_buf_16` (0.95 mW).
- `make power-breakdown` splits sign-off's power by unit and kind, `make power-phases` counts the
  workload's phases, and `make macro-energy` counts every SRAM access of the workload and prices it
  at the Liberty energy of its state.
- The stage summaries take their router markers from their own report and stop when it is missing;
  cells that drive nothing are removed after global placement; the metal revision's nets and
  decode polarity are settings, found anew on the 1.3 netlist.

The kit update is taken by an ECO on the frozen layout: 8,169 banned instances were resized in
place to drive-2 cells, 1,436 hold buffers were added, and the wires of the changed nets were
routed again, with no macro, spare, unresized cell, pin or grid shape moved (`runs/eco.rst`, every
change in `runs/eco_changes.txt`). The metal revision uses a spare inverter, NAND2 and tie of one
group and changes no cell (`runs/metal.rst`). Hand-off views of the three levels are built by
`make handoff`; the LEF, Liberty and SDC views are committed in `views/` and compared with the
rebuilt ones by sign-off. `doc/integration.rst` has the integration notes, with the power figure
to budget and how to ask for a metal-only change.

Open:

- Sign-off prices the SRAMs by their enable pins' duty cycles taken as independent, which
  understates them, most of all where the enables are low in idle cycles: it gives the nine SRAMs
  4.9 mW of 1.3 where counting every access gives 16.2 mW (30.2 mW counted against 23.3 mW in
  1.2). The goal holds on both figures (41.0 and 41.7 mW counted), but the real saving since 1.2 is
  about 17 mW (29%), not the 22 mW (42%) that sign-off shows (`runs/power.rst`).
- The register file's 237 registers (1.2 mW) and the 152 spare flops (0.8 mW) are still clocked in
  every cycle: synthesis infers no gate for the register file in the flat build, and neither was
  needed for the goal.
- Two mutants survive sign-off's mutant check, which runs the locked bench: mutant 4
  (`u_ch1.in_epoch` not reset) and mutant 28 (`u_search.write_word1[7]` stuck at 0 in the hold
  path of the transform writes). The first changes a register only while the reset holds, and the
  register is read only in states that a reset leaves; the second changes only the address that an idle spectrum macro's pins show, so neither is visible at
  the ports. The unit benches now see both: the channel bench checks the west input registers in
  a reset with the epoch strobe held high, and the search bench checks that in the transform
  passes an idle macro's address pins keep their value unless the engine writes. Each refuses its
  mutant, applied to a copy of the RTL (`make channel-reset-bad`, `make search-idle-bad`, both in
  `make ci`); sign-off still lists the two.
- The placed count is 36,829 function cells in the frozen database and 38,265 after the ECO,
  against the first plan's 31,000, and 1,064 spare cells on top, 2.9% of the placed cells against
  the 2% first expected (`runs/spares.rst`).
- The static IR drop is computed with the block fed over all of its TopMetal1 straps, which
  stands for the chip's grid above them; the chip's share of the 3% is not known here.
- The kit's whole DRC deck without density rules (`make drc-full`) was last run on the release 1.0
  frozen GDS. Its ordinary rules are those of sign-off's DRC check, and its extra rules ran in
  tiling mode (`make drc-extra`) on 1.3; the density rules belong to the filled chip and were not
  run on the block.
- The timing models' setup of `s_axi_arvalid`, `s_axi_awvalid` and `s_axi_wvalid` reads 2.5 to
  4.4 ps later than the timer (pessimistic), for a reason not found; `make check-views` allows
  those three figures 5 ps by name.
- Sign-off's RTL check leaves one compare point (`u_ch0.u_nco.fraction[24]`) to random cycles; the
  equivalence check against the synthesized netlist is a full proof.
- GDS streams carry the time they were written, so their hashes differ from build to build;
  `make check-gds` compares their shapes with the DEF.

## Building and testing

The test command is `make ci`, which `.ci/run` calls on a clean checkout. It runs the reference
model's tests, the unit benches and the bad cases of their reset and idle-pin checks, a check that
the committed bench vectors are what the model gives now, the bad cases of the bench, the 130 MHz
grade's bench with the locked bench refused at its `ID` reads, the bad cases of the kit derivation
and the view check, the sign-off command's function checks (lock, design, bench, coverage,
mutants), the layout flow through global placement with the floorplan, scan, port and spare checks
and their bad cases, the register query of the clock stage on a tied spare clock, the bad cases of
the power breakdown, the SRAM access count and the router's marker count, equivalence of the
placed scan netlist with the RTL, and the early sign-off of the placed design.

| Target | Result |
|---|---|
| `make synth` | netlist `build/synth/valbonne_rng.v` and its cell classes |
| `make place`, `make clock`, `make route` | the layout stages, each with its summary |
| `make final` | frozen database: DEF, netlist, GDS and cell census in `build/flow/` |
| `make kit-update` | the later kit release, derived from the installed kit into `build/kit_update/` |
| `make eco` | ECO database in `build/eco/`; `make eco-record` writes its record into `build/eco/record/`, and `make eco-record-update` copies it into `runs/` |
| `make metal-source`, `make metal-synth`, `make metal-bench` | the patched copy of the RTL, bench and interface in `build/metal/src/`, its reference netlist without banned cells, and its bench |
| `make fast-source`, `make fast-bench` | the 130 MHz grade's design file in `build/fast/src/`, which names the shared RTL with the grade's defines, and its bench copy, whose vectors expect `ID` 0x524E4711; its bench, and the locked bench on the grade's RTL, which must fail at the `ID` reads alone |
| `make metal` | metal revision in `build/metal/`; `make metal-record` writes its record, and `make metal-record-update` copies it into `runs/` |
| `make handoff [HANDOFF_NAME=eco\|metal]` | hand-off views in `build/handoff/NAME/`; `make views` copies the committed ones to `views/`, `make check-views` checks them |
| `make own-checks`, `make own-checks-eco`, `make own-checks-metal` | the project's own checks of each level |
| `make power-breakdown LEVEL=frozen\|eco\|metal`, `make power-phases` | power by unit and kind from a level's sign-off run and final netlist, beside the workload's phases |
| `make macro-energy` | every SRAM access of the workload counted on the RTL and priced at its Liberty energy, beside sign-off's figure |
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
