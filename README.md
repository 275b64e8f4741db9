# snowdrift-smp

snowdrift-smp is the rip-map anisotropic sampler of a broadcast DVE
processor. Eight hardened slices, one for each 2160p60 effects channel, hold
four 16x16 tiles of 10-bit 4:4:4 pixels as rip-maps in sixteen SRAM macros
each and return one filtered sample per cycle. The top level places the
slices over a spine that fetches tiles on one 256-bit AXI4 read port and
holds the register-ring master, an IEEE 1149.1 TAP and the memory BIST
controller. The video input block's 288-bit frame-store bus crosses the
design in exactly ten cycles. The target is ASAP7 at 1.0 GHz at the slow
corner (0.63 V, 100 C).

![Routed slice: two rows of eight banks, logic and wiring between](doc/images/smp_slice_final.png)

The picture shows the routed slice (run 009, 120.0 x 260.3 um, the same in
releases 1.0 to 1.3) from its GDS, drawn by `flow/gds_picture.py`
(`make pictures`). The routed top of releases 1.2 and 1.3 (run 013, 1064.8
x 299.2 um, eight slices over the spine) is in `doc/images/smp_top_final.png`, its
clock wiring in `doc/images/smp_top_clock.png`, the placements in
`doc/images/smp_*_place.png`, and the static IR maps of both rails in
`doc/images/smp_*_ir_vdd.png` and `_ir_vss.png`. Power and drop are
summarized in `doc/power.rst`, the notes for chip integration are
`doc/integration.rst`, and the release notes are `doc/release.rst`.

## Status

**Release 1.3 is commit `63a5b38`, and both levels are signed off under the
release bars (run 016, `runs/016-release.rst`). Release 1.2 is commit
`35a3d71` (run 014), release 1.1 is commit `d57b20a` (run 011), release 1.0
is commit `2b84a33` (run 009). The repository carries no tags: each
release is named by its commit.**

Release 1.3 keeps release 1.2's netlists and layouts and mends three
handshake assertions: the TAP's packet check now judges a change at the
edge that made it, so a legal `trst_n` no longer fails it, and the ring
stop's and slice registers' checks wait for a reset that has acted instead
of a time in an unset unit. Comments and documents now state what the
design does. Each mend has a test that failed before it (run 016): the top
bench's `tap` run, and `make bench_time_unit` and `make bench_unit_case`.
Run 016, the release run, is `make signoff SIGNOFF_FLAGS='--release -j 8'
THREADS=4` in a clean clone of `63a5b38` with an empty build folder (the
layout at 4 threads, sign-off at 8 cores). It rebuilt both levels to
release 1.2's netlists, DEFs and GDS, and ended with exit status 0 after
2 h 43 min:

- smp_slice (`signoff/smp_slice.toml`): **SIGNOFF PASS**, 29 checks passed
  and 5 with nothing to judge (no frozen table or rebuilt view, no antenna
  rules in the kit, no hardened block below it, no listed fault).
- smp_top (`signoff/smp_top.toml`): **SIGNOFF PASS**, 31 checks passed and
  3 with nothing to judge (no frozen table, no antenna rules, no listed
  fault), with this run's slice verdict and its goals against release 1.1
  (placed cells, cell area, own power, hold of 5 ps at FF in every mode).
- Own checks (`make own_checks` in the same run): targets, scan shift and
  four-state simulations, the slice bench at 1 ps and 1 us, flat timing,
  power figures and GDS cases all pass, and each case built to fail one
  fails it.

Release 1.2 laid the top out anew from release 1.1's function, with the
slice, outline, pins and power grid of release 1.1, to cut the top's hold
buffers at their causes (runs 012 to 014): 2,259 hold buffers against
8,286, and the top's own power at full load 7.99 mW against 9.11 mW.
Releases 1.0, 1.1 and 1.2 are rebuilt from their commits: in a clean
checkout of `2b84a33`, `d57b20a` or `35a3d71`, `make signoff` builds and
signs off that release as its run record says.

**RTL freeze:** the RTL was frozen at commit `6c5af76`; since then it
changed only where a report asked for it, each change named in its commit.
Release 1.1's change to the TAP, first a patch applied to a copy, is part of
`rtl/` since commit `c04042a`. Every row below comes from the release run
of release 1.3 (run 016, commit `63a5b38`), with release 1.1's figure
beside the top's where release 1.2 changed it; the rows that only a bench
or an own check gives name it.

The banks have the kit's typical-only Liberty, so every path through a bank
is an estimate, and so is their power, which sign-off takes from that
Liberty (2.82 mW a bank with its clock running, more than the requirement's
1.5 or 2.5 mW times duty, so nothing is added to it).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Steady rate, samples per 1,000 cycles | 1000 | 1000 (slice and top) | 016, sign-off bench |
| Rate with a rebuild every 1,024 samples | 800 or more | 920 (slice), 920 (lowest slice at the top) | 016, sign-off bench |
| Sample latency without refill writes | 22 cycles or less | 14 | 016, slice sign-off bench |
| Frame-store bus latency | exactly 10 | 10 | 016, top sign-off bench |
| Slice setup and hold, every mode and corner | 0 ps; hold margin 5 ps at FF | +31.0 ps, +13.9 ps | 016, slice sign-off |
| Top setup and hold, every mode and corner (slices by their views) | 0 ps; hold 5 ps at FF (release 1.2 goal) | +40.0 ps, +7.6 ps (release 1.1: +29.1 ps, +10.3 ps) | 016, top sign-off |
| Flat timing, every endpoint, every mode at SS and FF | 0 ps; hold margin 5 ps at FF | setup +33.73 ps (SS), hold +7.55 ps (FF) (release 1.1: +9.51, +8.69) | 016, `make flat_timing` |
| Slice outline (frozen) | 31,250 um2 | 120.042 x 260.280 um = 31,245 um2 | 016 |
| Top outline, pins and pin order | release 1.1's; 318,560 um2 frozen | 1064.826 x 299.160 um = 318,553 um2; 2,416 pin shapes as release 1.1's | 016, `release_pins` |
| Top's hold buffers | 4,100 or fewer (half of release 1.1's) | 2,259 (release 1.1: 8,286) | 016, `make targets_top` |
| Slice cells | estimate 27,000, ceiling 54,000 | 44,716 synthesized, 61,032 placed and routed without taps and fill | 016 |
| Top's own cells | estimate 14,000, ceiling 28,000; below release 1.1's (goal) | 12,144 synthesized, 24,551 placed and routed without taps and fill (release 1.1: 30,740) | 016 |
| Top's cell area | below release 1.1's (goal) | 4,149.5 um2 (release 1.1: 4,662.9 um2) | 016 |
| SLVT share of cells | 28% or less | 5.2% slice, 6.4% top | 016, `make targets_*` |
| Slice utilization outside the banks | 50% (45 to 55%) | 47.5% routed | 016, `make targets_slice` |
| Channels between slices | 12 um, no cells | 10.854 um, none | 016, `make targets_top` |
| Clock slew at every clock pin | 80 ps | 67.7 ps slice, 71.0 ps top, at SS on sign-off's extraction | 016, `make targets_*` |
| Registers on port paths | within 50 ps of the mean (sign-off: 5% of the period); the specification aims at 30 ps | 16.0 ps (release 1.1: 29.7 ps) | 016, top sign-off `clocks` |
| Static IR drop at full load | 0.5% slice, 1.9% top | slice 0.21% VDD, 0.26% VSS; top 1.25% VDD, 1.41% VSS | 016 |
| Full-load power | for the record; the top's own below release 1.1's (goal) | slice 66.3 mW; top 538.1 mW with the slices (7.99 mW its own cells; release 1.1: 9.11 mW); standard cells of the flat design 237.3 mW (release 1.1: 238.4 mW) | 016, `make power_figures` |
| Idle and two-of-eight power | 15% and 40% of full load | 7.88% and 29.11% of 237.3 mW (release 1.1: 7.72% and 28.92% of 238.4 mW) | 016, `make power_figures` |
| Line and branch coverage | 90% | slice 100%, 99.6%; top 100%, 100% (items excluded with reasons) | 016 |
| Mutants caught | 26 of 30, 14 of 20 | slice 30 and 17; top 28 and 19 (3 survivors at each level that no port shows) | 016 |

## Open items

No sign-off item of run 016 is open, and there is no `signoff/pending`.
The points below are known limits and weaknesses, each with its reason; the
release notes list them too.

- The top's input ports still pay the 5% derates on their whole clock
  paths, since the budget's reference register shares no clock path with
  the capture register that the timer credits: 1,857 of the 2,259 hold
  buffers sit on paths from input ports (runs 013 and 014). The 0 ps
  minimum budget from the mean is the specification's limit.
- The port budgets count from named registers. A later change of the tree
  can move the mean away from them; the routed repair stage fails beyond
  5 ps, and the constraints must then name another register.
- Sign-off's extraction read hold 4.4 ps below the layout's own at FF (7.6
  against 12.0 ps); the routed repair aims at 12 ps for that reason.
- The slice's own 9,994 hold buffers, 8,232 of them on scan paths, are
  those of release 1.1; this release does not change the slice (run 012
  classes them).
- The top bench's runs take 66 s in sign-off's bench (run 016), over the
  40 s that sign-off suggests: `axi_errors` needs 65,560 cycles for the
  counter carries, and `resets_min` 22 s for the `trst_n` sweep.
- Two edits of the TAP logic that release 1.1 changed survive the bench,
  because no port shows them: the packet's load without its `!ring_req`
  term, or without the busy capture (run 010 gives the reasons, and run 016
  ran them again). The load without `dr[56]`, which survived in run 010,
  fails the TAP's packet assertion in four runs since release 1.3. The
  bench cannot see busy read as 1 at the first capture after `trst_n`,
  since the cut-off access has always ended by then.
- The slice registers' handshake assertion is the only check that sees a
  response loaded while `ring_ack` is raised: with that fault the
  slice bench's own checks pass (`make bench_unit_case`, run 016).
- The ring stop's and slice registers' assertions start at the first clock
  edge with the module's synchronized reset low. From a random start that
  edge can come before the bench's own reset; it resets every register of
  the module, so the check is sound from there.
- Three top mutants survive that no port shows (a case arm for a level that
  bank 10 never holds, a constant bit of an unused swizzle row, and the
  BUILDS counter's carry after 65,536 builds); the bars pass.
- Three slice control mutants survive that no port shows. Two drop the
  reset term of a register that follows a signal which is low from a
  reset's first edge on (a bank's `read_q` follows `read_ce`, a filter's
  `valid` shifts in `in_valid`), so a reset of its minimum length clears
  them anyway. The third holds `row_level_q != 4` true in the tile
  builder's `row_has_next`, whose other term `row_y_q[0]` is 0 at level 4.
  The bars pass (17 of 20).
- The benches end a failing run with `$finish` after printing `BENCH FAIL`,
  so the simulator's exit status is 0 either way; every script of the
  project judges a run by its `BENCH PASS` line.
- DRC at sign-off runs the deck on the windows that sign-off draws (71 of
  351 in the slice, 642 of 3,210 at the top); the other windows were not
  checked in these runs.
- In shift mode OpenROAD's timer, run outside sign-off with its case
  values, timed no path to or from a port (design review, section 8); this
  was not followed further.

## Layout

The repository holds the RTL (`rtl/`), the reference model and the Murphi
models of the slot-order protocol (`model/`), the testbenches (`tb/`),
constraints by mode (`sdc/`), the layout scripts of each stage (`flow/`),
the project's own checks (`tests/`), the sign-off configuration
(`signoff/`), the committed hand-off views of the top (`views/`), the
documents (`doc/`) and the run records (`runs/`). `eco/release-1.1/` keeps
the scripts, patches and sign-off configuration of release 1.1's late
change on the routed release 1.0 top. No target of the build or CI reads
them: they run at commit `d57b20a`, where they stand at the paths that
their README lists. The
specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, and the review findings with their coverage are in
`doc/design_review.rst`. The tools that run each step, and their versions,
are in `tools/README.rst`.

## Building

The flow needs the installed synthesis, layout, simulation and equivalence
tools named in `tools/README.rst`, OpenROAD for pictures, KLayout's Python
module (`$PYTHON_EXE`) for the GDS, the ASAP7 platform in `$FLOW_HOME`, and
the `signoff` command, which is the project's sign-off.

| Command | Result |
|---|---|
| `make test` | the CI checks: benches, mutants and coverage of both levels; the slice bench with the RTL at 1 ps and 1 us; both levels through placement with the stage checks, equivalence of the placed slice, the early sign-off and the floorplan targets with their failing cases; both levels to GDS; scan shift and four-state reset simulations of the final netlists; the target checks with their failing cases |
| `make signoff` | both levels to GDS, the hand-off views, the whole sign-off of the slice and then of the top, and the project's own checks (targets, netlist simulations, the slice bench at 1 ps and 1 us, flat timing with its failing cases, power figures, GDS cases); `SIGNOFF_FLAGS=--release` applies the release bars |
| `make final`, `make top_final SLICE_DB=build/smp_slice/9_final.odb` | each level through its final database, DEF and netlist; `slice_gds` and `top_gds` merge the GDS |
| `make bench_time_unit`, `make bench_unit_case` | the slice bench with the RTL at 1 ps from four random starts, every run to pass; and at 1 us with a ring stop and slice registers that break their handshake, each run to fail on that module's assertion |
| `make hold_classes` | the top's hold buffers by class of path, with each class's worst path (`HOLD_LEVEL=smp_slice` for the slice) |
| `make flat_timing`, `make power_figures` | flat timing and the idle and two-of-eight power figures, on the whole sign-off runs' netlists and parasitics |
| `make model` | the Murphi models (outside CI; needs the rumur package) |
| `make pictures`, `make ir_pictures` | the layout pictures, the top's clock wiring and the IR maps of both rails in `doc/images/` |
| `make handoff` | the hand-off views of both levels in `build/handoff/` (GDS, databases, LEF, Liberty and SPEF at SS, TT and FF, netlists, the SDC of each mode, and a manifest); see `doc/integration.rst` |
| `make views` | the hand-off, and the top's LEF, Liberty and SDC copied into `views/`, which the top's sign-off holds equal to the ones just built |

Each stage writes a database and rebuilds only when the content of its
inputs changes. Synthesis and layout run at eight threads, at which they
repeat exactly. The CI entry point is `.ci/run`, which calls `make test`.
