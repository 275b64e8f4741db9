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

The picture shows the routed slice of release 1.0 (run 009, 120.0 x 260.3
um) from its GDS, drawn by `flow/gds_picture.py` (`make pictures`). The
routed top of the same run (1064.8 x 299.2 um, eight slices over the spine)
is in `doc/images/smp_top_final.png`, the placements in
`doc/images/smp_*_place.png`, and the static IR maps of both rails in
`doc/images/smp_*_ir_vdd.png` and `_ir_vss.png`. Power and drop are
summarized in `doc/power.rst`, the notes for chip integration are
`doc/integration.rst`, and the release notes are `doc/release.rst`.

## Status

**Release 1.0 is commit `2b84a33` (tag `release-1.0`), and both levels are
signed off.** From a clean clone of that commit with an empty build folder,
`make signoff SIGNOFF_FLAGS=--release` built both levels from RTL to GDS,
ran the whole sign-off of the slice and then of the top under the release
bars, and ran the project's own checks (run 009, see
`runs/009-release.rst`):

- smp_slice: **SIGNOFF PASS** (29 checks, release bars).
- smp_top: **SIGNOFF PASS** (31 checks, release bars, the slice by its
  views and its own run's verdict; the committed views in `views/` equal
  the ones the run built).
- The project's own checks all pass, and each case built to fail one
  fails it. They are the targets, scan shift of every chain and
  four-state resets at both levels, flat timing of every endpoint, the
  power figures and the banks' power rule, and the GDS cases.

**RTL freeze:** the RTL was frozen at commit `6c5af76`; since then it
changed only where a report asked for it, each change named in its commit
(the reset synchronizer's bypass built from kit cells, and handshake
assertions that synthesis ignores). Every figure below comes from run 009
on commit `2b84a33` unless a row names another run.

The banks have the kit's typical-only Liberty, so every path through a bank
is an estimate, and so is their power, which sign-off takes from that
Liberty (2.82 mW a bank with its clock running, more than the requirement's
1.5 or 2.5 mW times duty, so nothing is added to it).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Steady rate, samples per 1,000 cycles | 1000 | 1000 (slice and top) | 009, sign-off bench |
| Rate with a rebuild every 1,024 samples | 800 or more | 920 (slice), 920 (lowest slice at the top) | 009, sign-off bench |
| Sample latency without refill writes | 22 cycles or less | 14 | 009, slice bench |
| Frame-store bus latency | exactly 10 | 10 | 009, top bench |
| Slice setup and hold, every mode and corner | 0 ps; hold margin 5 ps at FF | +31.0 ps, +13.9 ps | 009, slice sign-off |
| Top setup and hold, every mode and corner (slices by their views) | 0 ps; hold margin 5 ps at FF | +29.1 ps, +10.1 ps | 009, top sign-off |
| Flat timing, every endpoint, every mode at SS and FF | 0 ps; hold margin 5 ps at FF | setup +7.60 ps (SS), hold +10.32 ps (FF) | 009, `make flat_timing` |
| Slice outline (frozen) | 31,250 um2 | 120.042 x 260.280 um = 31,245 um2 | 009 |
| Top outline (frozen) | 318,560 um2 | 1064.826 x 299.160 um = 318,553 um2 | 009 |
| Slice cells | estimate 27,000, ceiling 54,000 | 44,716 synthesized, 61,032 placed and routed without taps and fill | 009 |
| Top's own cells | estimate 14,000, ceiling 28,000 | 12,172 synthesized, 30,737 placed and routed without taps and fill (8,286 of them hold buffers) | 009 |
| SLVT share of cells | 28% or less | 5.2% slice, 3.6% top | 009, `make targets_slice targets_top` |
| Slice utilization outside the banks | 50% (45 to 55%) | 47.5% routed | 009, `make targets_slice` |
| Channels between slices | 12 um, no cells | 10.854 um, none | 009, `make targets_top` |
| Clock slew at every clock pin | 80 ps | 67.7 ps slice, 65.6 ps top (SS) | 009, `make targets_slice targets_top` |
| Static IR drop at full load | 0.5% slice, 1.9% top | slice 0.21% VDD, 0.26% VSS; top 1.25% VDD, 1.41% VSS | 009 |
| Full-load power | for the record | slice 66.3 mW; top 539.2 mW with the slices (9.1 mW its own cells); standard cells of the flat design 231.2 mW | 009 |
| Idle and two-of-eight power | 15% and 40% of full load | 7.96% and 31.37% of 231.2 mW | 009, `make power_figures` |
| Line and branch coverage | 90% | slice 100%, 99.6%; top 100%, 100% (items excluded with reasons) | 009 |
| Mutants caught | 26 of 30, 14 of 20 | slice 30 and 17; top 28 and 19 (3 survivors that no port shows) | 009 |

## Open items

No sign-off item is open, and `signoff/pending` is gone. The points below
are known limits and weaknesses, each with its reason; the release notes
list them too.

- A `trst_n` pulse between two `tck` edges clears the TAP's ring packet
  while its request is still raised, so the ring master could take mixed
  bits; the interface says that `trst_n` must not be asserted then
  (review finding C12, found by a probe of the top bench). The RTL is
  frozen, so it is not fixed.
- The top bench's runs take 44 s in all, over the 40 s that sign-off
  suggests; the counter-carry checks need 65,560 cycles.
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

## Layout

The repository holds the RTL (`rtl/`), the reference model and the Murphi
models of the slot-order protocol (`model/`), the testbenches (`tb/`),
constraints by mode (`sdc/`), the layout scripts of each stage (`flow/`),
the project's own checks (`tests/`), the sign-off configuration
(`signoff/`), the committed hand-off views of the top (`views/`), the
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
| `make test` | the CI checks: benches, mutants and coverage of both levels; both levels through placement with the stage checks, equivalence of the placed slice, the early sign-off and the floorplan targets with their failing cases; both levels to GDS; scan shift and four-state reset simulations of the final netlists; the target checks with their failing cases |
| `make signoff` | both levels to GDS, the hand-off views, the whole sign-off of the slice and then the top, and the project's own checks (targets, netlist simulations, flat timing, power figures, GDS cases); `SIGNOFF_FLAGS=--release` applies the release bars |
| `make final`, `make top_final SLICE_DB=build/smp_slice/9_final.odb` | each level through its final database, DEF and netlist; `slice_gds` and `top_gds` merge the GDS |
| `make flat_timing`, `make power_figures` | flat timing and the idle and two-of-eight power figures, on the whole sign-off runs' netlists and parasitics |
| `make model` | the Murphi models (outside CI; needs the rumur package) |
| `make pictures`, `make ir_pictures` | the layout pictures and the IR maps of both rails in `doc/images/` |
| `make handoff` | the hand-off views of both levels in `build/handoff/` (GDS, databases, LEF, Liberty and SPEF at SS, TT and FF, netlists, the SDC of each mode, and a manifest); see `doc/integration.rst` |
| `make views` | the hand-off, and the top's LEF, Liberty and SDC copied into `views/`, which the top's sign-off holds equal to the ones just built |

Each stage writes a database and rebuilds only when the content of its
inputs changes. Synthesis and layout run at eight threads, at which they
repeat exactly. The CI entry point is `.ci/run`, which calls `make test`.
