# Valbonne-RNG

Valbonne-RNG is the dual-channel CCSDS PN ranging correlator of a TT&C ground-station baseband
chip. Each channel folds its 10-bit samples by the six components of the ranging code (2, 7, 11,
15, 19 and 23 chips) into two-port SRAM banks, a shared 1,024-point FFT correlator finds the
phase of every component, and early, prompt and late correlators with a second-order loop then
track the composite code. Results leave on a 64-bit valid/ready stream, and control is AXI4-Lite
on a clock divided inside the block. The block is hardened flat as `valbonne_rng` on IHP SG13G2
with nine kit SRAMs, in two speed grades of the same RTL and outline. The base grade runs at
117.5 MHz and is delivered as the frozen database on the kit as installed, the ECO database,
which takes the later kit release, and a metal-only revision of the ECO database. The fast grade,
`valbonne_rng_fast`, runs at 130 MHz, is built from the RTL on the later kit release, and keeps
the base grade's outline, pins and supply straps, so the chip can take either grade. The
time-tag level, `valbonne_rng_feco`, adds a 48-bit count of core edges, the registers `TIMEL`
and `TIMEH` and a time tag in every epoch record to the metal revision's routed database by a
functional ECO, with the same outline, pins, macros and grid.

![Routed layout of the base grade](doc/images/routed.png) ![Routed layout of the fast grade](doc/images/routed_fast.png) ![Routed layout of the time-tag level](doc/images/routed_feco.png)

## Targets and results

The figures below come from the five levels laid out from the RTL of commit `bd39e0f`, in which
the record sequence number is mended, each signed off by a whole sign-off run with `--record`
(`runs/signoff.csv`), and from the own checks and the counted power on the same layouts
(`runs/clock_ocv.rst`). They are not a release: no release run from a clean checkout has been
made of them, and the kit's extra DRC rules were not run on them. Release 1.5 is commit `349ad0c`
(`runs/release.rst`). Timing is at the slow corner (1.08 V, 125 C) with 5% OCV for setup, at the
slow and fast corners for hold, on extracted parasitics; the ECO's, the metal revision's, the fast
grade's and the time-tag level's with Metal2 to Metal5 capacitance raised by 10%. Figures marked
"own" come from the project's own checks (`doc/own_checks.rst`); clock skew and insertion are
measured with OCV.

| Target | Limit | Frozen database | ECO database | Metal revision | Fast grade | Time-tag level |
|---|---|---|---|---|---|---|
| Core clock `clk` | 8.51 ns (fast grade 7.69 ns), 0.26 ns setup and 50 ps hold uncertainty | setup slack 0.916 ns | setup slack 0.627 ns | setup slack 0.627 ns | setup slack 0.236 ns at 7.69 ns | setup slack 0.546 ns |
| Power, bench workload | at most 44.0 mW (fast grade 48.5 mW), typical corner, functional mode; the same on the SRAMs counted by access | 29.601 mW; 40.9 mW counted (own) | 30.336 mW; 41.7 mW counted (own) | 30.336 mW; 41.7 mW counted (own) | 33.848 mW; 46.4 mW counted (own) | 31.695 mW; 43.0 mW counted (own) |
| Hold, both modes | 0 ns slack at slow and fast | 0.102 ns (func), 0.085 ns (shift), fast | 0.086 ns (func), 0.084 ns (shift), fast | 0.086 ns (func), 0.084 ns (shift), fast | 0.091 ns (func), 0.069 ns (shift), fast | 0.042 ns (func and shift), fast |
| AXI clock `axi_clk` | twice the `clk` period, divided inside, synchronous | timed with `clk`, no exception | timed with `clk`, no exception | timed with `clk`, no exception | timed with `clk`, no exception | timed with `clk`, no exception |
| Scan shift | 40 ns, 8 chains | setup 18.764 ns; every chain flushed (own) | setup 18.690 ns; every chain flushed (own) | setup 18.690 ns; every chain flushed (own) | setup 18.840 ns; every chain flushed (own) | setup 18.704 ns; every chain flushed (own) |
| Port budgets | west 3.4 ns, east 4.3 ns, AXI 8.5 ns, scan 2.1 ns, in both grades | met in every mode and corner | met in every mode and corner | met in every mode and corner | met in every mode and corner | met in every mode and corner |
| Port isolation | every port behind a buffer of its own | 0 violations (own) | 0 violations (own) | 0 violations (own) | 0 violations (own) | 0 violations (own) |
| Clock insertion delay | at most 2.7 ns, latest late arrival | 2.425 ns (own) | 2.507 ns (own) | 2.507 ns (own) | 2.478 ns (own) | 2.632 ns (own) |
| Clock skew | at most 0.6 ns, with OCV | 0.471 ns with SRAM clock pins and every gated register (own) | 0.521 ns (own) | 0.521 ns (own) | 0.502 ns (own) | **0.639 ns, missed** (own, in `tb/pending`) |
| Outline | 1.6:1, 52% starting utilization, die 3,530,000 to 3,555,000 um2 | 2,372.64 x 1,493.10 um die, 3,542,589 um2; 52.59% at start, 57.87% at the end; pins of release 1.5 | the frozen outline; 58.71% at the end | the frozen outline | the base outline, pins and TopMetal1 straps, 0 changes (own); 52.96% at start, 59.00% at the end | the base outline, pins and TopMetal1 straps, 0 changes (own); 59.27% at the end |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | no wire above Metal5, TopMetal2 empty | the same; grid unchanged (own) | the same; TopMetal1 and its vias unchanged | the same | the same; grid unchanged (own) |
| Static IR drop | at most 3% per rail | 0.115% (fed over the TopMetal1 straps) | 0.122% | 0.122% | 0.133% | 0.127% |
| Hold buffers | under 8% of cell area | 1.80% (own) | 3.74% (own) | 3.74% (own) | 4.29% (own) | 3.65% (own) |
| Throughput | 1 sample per 3 cycles per channel | 3.000 cycles per sample, both channels | 3.000 cycles per sample | 3.000 cycles per sample | 3.000 cycles per sample | 3.000 cycles per sample |
| Search time | at most 16,000 cycles | 12,417 cycles (longest) | 12,417 cycles | 12,417 cycles | 12,417 cycles (95.5 us) | 12,417 cycles |
| Size | about 31,000 placed cells; 62,000 cells at most | 38,320 cells placed, spares included; 29,995 synthesized | 40,302 placed | the ECO's cells, 3 spares in use | 30,657 synthesized; 40,604 placed | the metal revision's cells and 871 added; 31,223 synthesized |
| Spare cells | every cell within 200 um of a spare of each kind | 76 groups, 184.1 um at worst, 0 faults (own) | 181.7 um, no spare changed (own) | 181.7 um; 0 cells added, removed, resized or moved | 76 groups, 180.8 um, 0 faults (own) | 181.7 um; 2 spares freed, 0 changed from the ECO database (own) |
| Banned cells of the later kit | none in the ECO database and the fast grade | present (installed kit) | 0 (own) | 0 (own) | 0 (own) | 0 (own) |
| `ID` | [7:4] grade, [3:0] mask revision | 0x524E4701 (bench) | 0x524E4701 (bench) | 0x524E4702 (bench, RTL and netlist) | 0x524E4711 (bench, RTL and netlist) | 0x524E4703 (bench, RTL and netlist) |
| DRC, LVS, antennas | clean | 0 markers (sign-off deck), matched, 0 violations | 0 markers (sign-off deck), matched, 0 violations | 0 markers (sign-off deck), matched, 0 violations | 0 markers (sign-off deck), matched, 0 violations | 0 markers (sign-off deck), matched, 0 violations |
| Kit's extra DRC rules | clean | not run on these layouts (release 1.5: 0 markers, `runs/drc_full.rst`) | not run | not run | not run | not run |

## Status

Every level of commit `bd39e0f` ends `SIGNOFF PASS` (frozen 30, ECO 31, metal 31, fast 30,
time-tag 31 passed), and every own check passes but one: the time-tag level's clock skew with OCV
is 0.639 ns against 0.6 ns, so that level is not signed off and `make signoff` stops at its own
checks. The cause and the three choice rules tried for its new clock leaves are in
`runs/clock_ocv.rst`.

Since release 1.5:

- The tracker numbered the records of a channel 0, 0, 1, 2, ... when a strobe came at the edge
  after a late epoch sample, because the delayed alignment pulse cleared the count ahead of that
  strobe's increment. The shared RTL is mended, and the channel bench has the case (`late_epoch`),
  which failed before the mend. Every level is laid out again from it: the frozen database and
  the fast grade from the RTL, the ECO, the metal revision and the time-tag level by their stages
  on the new databases.
- The channel bench's case `track_low` has a low-prompt epoch (average 5,000 against `PTHRESH`
  x 256 = 10,240) after an epoch whose D is not 0, and checks that its record reads D = 0 and that
  the loop takes D = 0 in the records after it. A copy of the RTL whose code loop keeps the last D
  on a low prompt fails it at that record's D and at every word of the three records after it
  (`make code-loop-lowprompt-bad`, in `make ci`). The other cases have low prompts only while D is
  still 0 from the reset.
- The own clock check measures insertion as the latest late arrival and skew as the late arrival
  at one sink less the early arrival at another, less the common path's pessimism. Release 1.5's
  levels read 0.548 (frozen), 0.599 (ECO and metal), 0.699 (time-tag) and 0.545 ns (fast) that
  way on the flow's extraction.
- The SRAM clock pins lead by about 0.1 ns (0.2 ns in the fast grade), bounded by the mean of
  all registers and set again after setup repair, in place of 0.3 ns.
- Both grades place every signal pin where release 1.5's frozen abstract has it
  (`flow/valbonne_rng/pins.lef`), since the new netlist would have moved 237 pins.
- The metal revision uses a spare NOR2 and inverter, because the new synthesis builds the
  address-0 decode high at address 0. The functional ECO returns them to their own ties, puts a
  present load behind a new tap where a register net is full, and weighs the delay that a new
  clock leaf adds to the present loads.
- `make feco-released`, release 1.5's check that the time tag left the other netlists at those of
  1.4, is outside the build and CI: it passes at commit `9807412`.

Release 1.4 (commit `7abab86`) added the fast grade. Since 1.3 (`runs/fast.rst`, findings DR-23 to DR-27 in `doc/design_review.rst`):

- `ID` is built from the defines `RNG_GRADE` (default 0) and `RNG_MASK_REVISION` (default 1). The
  metal revision's patch sets the mask revision at the define's default line, and the fast
  grade's design file (`make fast-source`) names the shared RTL with `RNG_GRADE=1` and `clk` at
  7.69 ns. Its bench copy differs from the locked bench in the expected `ID` alone, and the locked
  bench on the fast RTL fails at both `ID` reads and nowhere else (`make fast-bench`, in CI).
- Every stage reads the base settings of its stage and then the level's own folder
  (`LEVEL_SETTINGS`). The fast grade's folder holds the later kit and one floorplan setting, which
  takes every signal pin from the base grade's committed abstract. The base frozen DEF keeps its
  recorded hash.
- The fast grade met 7.69 ns on the base grade's floorplan, macro places, clock tree and repair
  settings. The SRAM reads set its period (0.31 ns of slack on a fold bank read), and no RTL,
  sizing or placement change was needed (`runs/fast.rst`).
- New own checks: the outline, pins and TopMetal1 straps against the base frozen DEF, the
  abstract against the base abstract, and each level's total with the SRAMs counted by access
  against its own power limit, each with a bad case in CI.
- GDS streams are written without time stamps, so the same DEF gives the same GDS.
- `make path-classes` reports the worst setup path of each class at placement, after the tree and
  routed.

Open:

- The time-tag level misses the skew limit with OCV (0.639 ns against 0.6 ns), and keeps little
  margin on power with the SRAMs counted (43.0 mW against 44.0 mW). Its tag latches load through
  input multiplexers on ungated leaves, since no tree net of the channel clocks had gated leaves
  near the register median for a gate to match.
- The fast grade's setup slack is 0.236 ns, on a fold bank read, down from 0.318 ns with the
  smaller SRAM lead.
- No release run from a clean checkout, and no run of the kit's extra DRC rules, has been made of
  the layouts of `bd39e0f`.
- Balancing the chains within one flop sends some of the level's new flops to far chains: the
  longest link is 916 um away from its flop.
- The locked bench stops after 20 failures, so on the level's RTL six of its eight runs show that
  it fails at the `ID` reads and tag bits alone only up to their first ten or so records.
- Sign-off's RTL check on the time-tag level leaves two compare points (`u_ch0.u_nco.fraction[16]`
  and `[24]`) to random cycles.
- Sign-off prices the SRAMs by their enable pins' duty cycles taken as independent, which
  understates them: 4.9 mW for the nine SRAMs of 1.3 where counting every access gives 16.2 mW,
  and 5.4 mW against 17.9 mW in the fast grade. Every level is under its limit on the counted
  figure too (41.0, 41.7, 41.7 and 46.5 mW), which `make macro-energy` now checks.
- The register file's 237 registers (1.2 mW) and the 152 spare flops (0.8 mW) are still clocked in
  every cycle: synthesis infers no gate for the register file in the flat build, and neither was
  needed for the goal.
- Two mutants survive the base levels' mutant check, which runs the locked bench: mutant 4
  (`u_ch1.in_epoch` not reset) and mutant 28 (`u_search.write_word1[7]` stuck at 0 in the hold
  path of the transform writes). The first changes a register only while the reset holds, and the
  register is read only in states that a reset leaves; the second changes only the address that
  an idle spectrum macro's pins show, so neither is visible at the ports. The unit benches see
  both and refuse them (`make channel-reset-bad`, `make search-idle-bad`, in `make ci`).
- The placed count is 36,829 function cells in the frozen database and 38,265 after the ECO,
  against the first plan's 31,000, and 1,064 spare cells on top, 2.9% of the placed cells against
  the 2% first expected (`runs/spares.rst`).
- The static IR drop is computed with the block fed over all of its TopMetal1 straps, which
  stands for the chip's grid above them; the chip's share of the 3% is not known here.
- The kit's whole DRC deck without density rules (`make drc-full`) was last run on the release 1.0
  frozen GDS. Its ordinary rules are those of sign-off's DRC check, and its extra rules ran in
  tiling mode (`make drc-extra`); the density rules belong to the filled chip and were not run on
  the block.
- The timing models' setup of `s_axi_arvalid`, `s_axi_awvalid` and `s_axi_wvalid` reads 2.5 to
  4.4 ps later than the timer (pessimistic), for a reason not found; `make check-views` allows
  those three figures 5 ps by name.
- Sign-off's RTL check on the frozen database leaves three compare points
  (`u_ch0.u_nco.fraction[24]`, `[31]`, `u_ch1.u_nco.fraction[12]`) to random cycles; the
  equivalence check against the synthesized netlist is a full proof.
- The fast grade keeps the base grade's macro places and SRAM grids, so the outline check's
  exclusion of the macro bands, where a moved macro's grid would differ, has not been exercised on
  a real moved macro, only on its case.

## Building and testing

The test command is `make ci`, which `.ci/run` calls on a clean checkout. It runs the reference
model's tests, the unit benches and the bad cases of their reset, idle-pin and low-prompt checks, a check that
the committed bench vectors are what the model gives now, the bad cases of the bench, the 130 MHz
grade's bench with the locked bench refused at its `ID` reads, the bad cases of the kit derivation
and the view check, the sign-off command's function checks (lock, design, bench, coverage,
mutants), the layout flow through global placement with the floorplan, scan, port and spare checks
and their bad cases, the register query of the clock stage on a tied spare clock, the bad cases of
the power breakdown, the SRAM access count, the outline and abstract comparisons and the
router's marker count, equivalence of the placed scan netlist with the RTL, and the early sign-off
of the placed design. The fast grade's flow runs through global placement too, with its
floorplan check, the equivalence of its placed netlist and its early sign-off. The time-tag
level's bench runs with its bad cases.


| Target | Result |
|---|---|
| `make synth` | netlist `build/synth/valbonne_rng.v` and its cell classes |
| `make place`, `make clock`, `make route` | the layout stages, each with its summary |
| `make final` | frozen database: DEF, netlist, GDS and cell census in `build/flow/` |
| `make kit-update` | the later kit release, derived from the installed kit into `build/kit_update/` |
| `make eco` | ECO database in `build/eco/`; `make eco-record` writes its record into `build/eco/record/`, and `make eco-record-update` copies it into `runs/` |
| `make metal-source`, `make metal-synth`, `make metal-bench` | the patched copy of the RTL, bench and interface in `build/metal/src/`, its reference netlist without banned cells, and its bench |
| `make fast-source`, `make fast-bench` | the 130 MHz grade's design file in `build/fast/src/`, which names the shared RTL with the grade's defines, and its bench copy, whose vectors expect `ID` 0x524E4711; its bench, and the locked bench on the grade's RTL, which must fail at the `ID` reads alone |
| `make fast-synth`, `make fast-final`, `make fast-path-classes` | the 130 MHz grade from its RTL on the later kit into `build/fast/`, and its worst setup paths by class |
| `make metal` | metal revision in `build/metal/`; `make metal-record` writes its record, and `make metal-record-update` copies it into `runs/` |
| `make handoff [HANDOFF_NAME=eco\|metal\|fast\|feco]` | hand-off views in `build/handoff/NAME/`; `make views` copies the committed ones to `views/`, `make check-views` checks them |
| `make own-checks`, `make own-checks-eco`, `make own-checks-metal`, `make own-checks-fast`, `make own-checks-feco` | the project's own checks of each level |
| `make power-breakdown LEVEL=frozen\|eco\|metal`, `make power-phases` | power by unit and kind from a level's sign-off run and final netlist, beside the workload's phases |
| `make macro-energy LEVEL=frozen\|eco\|metal\|fast\|feco` | every SRAM access of the level's workload counted on the RTL and priced at its Liberty energy, and the level's total with that count held to its power limit |
| `make drc-full` | the kit's whole DRC deck without density rules, on the frozen GDS |
| `make drc-extra`, `make drc-extra-sram` | the kit's extra rules in tiling mode, window by window, on the frozen GDS (or the ECO's: `DRC_GDS=build/eco/final.gds DRC_DEF=build/eco/final.def DRC_EXTRA_DIR=build/eco/drc_extra`) and on the bare SRAMs |
| `make feco-source`, `make feco-bench`, `make feco-synth` | the time-tag level's design file and bench copy in `build/feco/src/`, written by `tb/feco/make_bench.py` (`tb/feco/README.rst`); its bench, the locked bench on the level's RTL, which must fail at the `ID` reads and the tag bits alone, and its bad cases; its reference netlist on the later kit without banned cells |
| `make feco` | the functional ECO on the metal revision into `build/feco/`; `make feco-record` writes its record, and `make feco-record-update` copies it into `runs/` |
| `make feco-released` | release 1.5's check of the base, metal and fast netlists against release 1.4's hashes; outside the build and CI, it passes at `9807412` |
| `make signoff` | the five levels and their views from the RTL, each with the sign-off command, the own checks and the counted power; it compares the ECO, metal and time-tag records with the committed ones and fails if it changed any file of the checkout |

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
- `doc/implementation.rst`: floorplan, pins, power grid, spare cells, clock tree, scan, the ECO, the metal revision, the functional ECO, the fast grade and flow
- `doc/own_checks.rst`: the project's own sign-off scripts
- `runs/`: the table of runs and a record of each run that decided something
