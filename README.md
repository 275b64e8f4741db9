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
releases 1.0 and 1.1) from its GDS, drawn by `flow/gds_picture.py` (`make
pictures`). The routed top after the ECO of release 1.1 (run 010, 1064.8 x
299.2 um, eight slices over the spine) is in `doc/images/smp_top_final.png`,
the ECO's rerouted nets before and after in
`doc/images/smp_top_eco_tap.png`, the placements in
`doc/images/smp_*_place.png`, and the static IR maps of both rails in
`doc/images/smp_*_ir_vdd.png` and `_ir_vss.png`. Power and drop are
summarized in `doc/power.rst`, the notes for chip integration are
`doc/integration.rst`, and the release notes are `doc/release.rst`.

## Status

**Release 1.1 is commit `d57b20a` (tag `release-1.1`), and both levels are
signed off under the release bars (run 011, `runs/011-release.rst`).
Release 1.0 is commit `2b84a33` (tag `release-1.0`, run 009).**

Release 1.1 fixes one fault of release 1.0 by a late change (ECO) on the
routed release 1.0 top. The TAP's ring packet no longer resets with
`trst_n` and is loaded one `tck` edge before its request rises, so `trst_n`
may be asserted at any time, also during a TAP ring access (review finding
C12 and section 7 of `doc/design_review.rst`). The ECO (run 010,
`runs/010-eco.rst`) added 3 cells in filler runs beside the TAP, removed,
resized and moved none, and rerouted 32 nets; ports, pins, outline,
placement and clock tree are those of release 1.0.

A clean clone of `d57b20a` with an empty build folder ran `make signoff
SIGNOFF_FLAGS=--release` (run 011, 3 h 53 min). It rebuilt the slice, the
release 1.0 top and the ECO'd top to the DEFs of runs 009 and 010, and gave:

- smp_slice (`signoff/smp_slice.toml`): **SIGNOFF PASS**, 29 checks, the
  slice of release 1.0 unchanged.
- smp_top after the ECO (`signoff/smp_top_eco.toml`): **SIGNOFF PASS**, 32
  checks, with the `[frozen]` comparison against the release 1.0 top
  (cells added, removed, resized, moved 3, 0, 0, 0; nets rerouted 32) and
  the committed views equal to the ones the run built.
- The project's own checks all pass, and each case built to fail one fails
  it.

`rtl/`, `tb/` and the layout scripts are still those of release 1.0. The RTL
and bench change is a patch in `eco/` that make applies to a copy, so
`make` still builds the release 1.0 databases, which are the ECO's start
(`make top_final SLICE_DB=build/smp_slice/9_final.odb`, signed off by
`signoff/smp_top.toml`). The release notes of both releases are
`doc/release.rst`.

**RTL freeze:** the RTL was frozen at commit `6c5af76`; since then it
changed only where a report asked for it, each change named in its commit,
and for release 1.1 only through the patch in `eco/`. The figures below
come from the release run of release 1.1 (run 011, commit `d57b20a`); the
rows that only a bench or an earlier run gives name it.

The banks have the kit's typical-only Liberty, so every path through a bank
is an estimate, and so is their power, which sign-off takes from that
Liberty (2.82 mW a bank with its clock running, more than the requirement's
1.5 or 2.5 mW times duty, so nothing is added to it).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Steady rate, samples per 1,000 cycles | 1000 | 1000 (slice and top) | 011, sign-off bench |
| Rate with a rebuild every 1,024 samples | 800 or more | 920 (slice), 920 (lowest slice at the top) | 011, sign-off bench |
| Sample latency without refill writes | 22 cycles or less | 14 | 011, slice sign-off bench |
| Frame-store bus latency | exactly 10 | 10 | 011, top sign-off bench |
| Slice setup and hold, every mode and corner | 0 ps; hold margin 5 ps at FF | +31.0 ps, +13.9 ps | 011, slice sign-off |
| Top setup and hold, every mode and corner (slices by their views) | 0 ps; hold margin 5 ps at FF | +29.1 ps, +10.3 ps | 011, top sign-off |
| Flat timing, every endpoint, every mode at SS and FF | 0 ps; hold margin 5 ps at FF | setup +9.51 ps (SS), hold +8.69 ps (FF) | 011, `make flat_timing` |
| Slice outline (frozen) | 31,250 um2 | 120.042 x 260.280 um = 31,245 um2 | 011 |
| Top outline (frozen) | 318,560 um2 | 1064.826 x 299.160 um = 318,553 um2 | 011 |
| ECO: cells added, removed, resized, moved; nets rerouted | 3, 0, 0, 0; 32 (the ECO's goals) | 3, 0, 0, 0; 32 | 011, `frozen` and goals |
| Slice cells | estimate 27,000, ceiling 54,000 | 44,716 synthesized, 61,032 placed and routed without taps and fill | 011 |
| Top's own cells | estimate 14,000, ceiling 28,000 | 12,172 synthesized (the release 1.0 netlist that the ECO keeps; 12,144 for the patched RTL), 30,740 placed and routed without taps and fill (8,286 of them hold buffers, 3 of them the ECO's) | 011 |
| SLVT share of cells | 28% or less | 5.2% slice, 3.6% top | 011, `make targets_slice targets_top` |
| Slice utilization outside the banks | 50% (45 to 55%) | 47.5% routed | 011, `make targets_slice` |
| Channels between slices | 12 um, no cells | 10.854 um, none | 011, `make targets_top` |
| Clock slew at every clock pin | 80 ps | 67.7 ps slice, 65.6 ps top (SS) | 011, `make targets_slice targets_top` |
| Static IR drop at full load | 0.5% slice, 1.9% top | slice 0.21% VDD, 0.26% VSS; top 1.25% VDD, 1.41% VSS | 011 |
| Full-load power | for the record | slice 66.3 mW; top 539.2 mW with the slices (9.1 mW its own cells); standard cells of the flat design 238.4 mW (231.2 mW with the release 1.0 bench, whose random data differ, run 010) | 011 |
| Idle and two-of-eight power | 15% and 40% of full load | 7.72% and 28.92% of 238.4 mW | 011, `make power_figures` |
| Line and branch coverage | 90% | slice 100%, 99.6%; top 100%, 100% (items excluded with reasons) | 011 |
| Mutants caught | 26 of 30, 14 of 20 | slice 30 and 17; top 28 and 19 (3 survivors at each level that no port shows) | 011 |

## Open items

No sign-off item is open, and there is no `signoff/pending`. The points
below are known limits and weaknesses, each with its reason; the release
notes list them too.

- The top bench's runs take 67 s in all (68 s in sign-off's bench, run
  011), over the 40 s that sign-off suggests: `axi_errors` needs 65,560
  cycles for the counter carries, and `resets_min` 22 s for the `trst_n`
  sweep of release 1.1.
- Three edits of the TAP logic that release 1.1 changed survive the bench,
  because no port shows them: the packet's load without its `!ring_req`
  term, without `dr[56]`, or without the busy capture (run 010 gives the
  reasons). The bench cannot see busy read as 1 at the first capture after
  `trst_n`, since the cut-off access has always ended by then.
- Three top mutants survive that no port shows (a case arm for a level that
  bank 10 never holds, a constant bit of an unused swizzle row, and the
  BUILDS counter's carry after 65,536 builds); the bars pass.
- Three slice control mutants survive that no port shows. Two drop the
  reset term of a register that follows a signal which is low from a
  reset's first edge on (a bank's `read_q` follows `read_ce`, a filter's `valid` shifts in
  `in_valid`), so a reset of its minimum length clears them anyway. The
  third holds `row_level_q != 4` true in the tile builder's
  `row_has_next`, whose other term `row_y_q[0]` is 0 at level 4, since
  `row_y_q` is the row shifted right once a level. The bars pass (17 of
  20).
- The benches end a failing run with `$finish` after printing `BENCH FAIL`,
  so the simulator's exit status is 0 either way; every script of the
  project judges a run by its `BENCH PASS` line.
- The top's hold buffers: 8,286 on the release layout, against 4,058 in
  run 006, because the slices' views carry their extracted wires and hold
  is repaired to 15 ps, with a 20 ps reserve on the clocked outputs.
- DRC at sign-off runs the deck on the windows that sign-off draws (71 of
  351 in the slice, 642 of 3,210 at the top); the other windows were not
  checked in these runs.
- Flat timing's port paths are budgeted against the clock pin nearest the
  mean arrival, and that pin differs between the release 1.0 and 1.1
  timings, which moved the worst flat setup and hold by about 2 ps with no
  path changed (run 011); why the mean moved was not traced.

## Layout

The repository holds the RTL (`rtl/`), the reference model and the Murphi
models of the slot-order protocol (`model/`), the testbenches (`tb/`),
constraints by mode (`sdc/`), the layout scripts of each stage (`flow/`),
the project's own checks (`tests/`), the release 1.1 patches of the RTL
and bench (`eco/`), the sign-off configuration (`signoff/`), the committed hand-off views of the top (`views/`), the
documents (`doc/`) and the run records (`runs/`). The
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
| `make test` | the CI checks: benches, mutants and coverage of the slice and of the release 1.1 top; both levels through placement with the stage checks, equivalence of the placed slice, the early sign-off and the floorplan targets with their failing cases; both levels to GDS and the ECO; scan shift and four-state reset simulations of the final netlists; the target checks with their failing cases |
| `make signoff` | both release 1.0 levels to GDS, the ECO of the top, the hand-off views, the whole sign-off of the slice and then of the ECO'd top (`signoff/smp_top_eco.toml`), and the project's own checks (targets, netlist simulations, flat timing, power figures, GDS cases); `SIGNOFF_FLAGS=--release` applies the release bars |
| `make final`, `make top_final SLICE_DB=build/smp_slice/9_final.odb` | each release 1.0 level through its final database, DEF and netlist; `slice_gds` and `top_gds` merge the GDS |
| `make eco_sources`, `eco_synth`, `eco_layout`, `eco_gds` (with `SLICE_DB=build/smp_slice/9_final.odb`) | the patched RTL and bench in `build/smp_top_eco/src`, their synthesis (the reference of the ECO's equivalence check), the ECO on the release 1.0 top's final database and its GDS; `eco_picture` draws the rerouted nets before and after |
| `make flat_timing`, `make power_figures` | flat timing and the idle and two-of-eight power figures, on the whole sign-off runs' netlists and parasitics |
| `make model` | the Murphi models (outside CI; needs the rumur package) |
| `make pictures`, `make ir_pictures` | the layout pictures and the IR maps of both rails in `doc/images/` |
| `make handoff` | the hand-off views of both levels in `build/handoff/` (GDS, databases, LEF, Liberty and SPEF at SS, TT and FF, netlists, the SDC of each mode, and a manifest); see `doc/integration.rst` |
| `make views` | the hand-off, and the ECO'd top's LEF, Liberty and SDC copied into `views/`, which the top's sign-off holds equal to the ones just built |

Each stage writes a database and rebuilds only when the content of its
inputs changes. Synthesis and layout run at eight threads, at which they
repeat exactly. The CI entry point is `.ci/run`, which calls `make test`.
