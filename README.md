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

The picture shows the routed slice (120.0 x 260.3 um) from its GDS, drawn
by `flow/gds_picture.py` (`make pictures`). The routed top (1064.8 x 299.2
um, eight slices over the spine) is in `doc/images/smp_top_final.png`, the
placements in `doc/images/smp_*_place.png`, and the static IR maps of the
sign-off runs in `doc/images/smp_*_ir_vdd.png`.

## Status

Both levels are taken from RTL to GDS and signed off whole by the `signoff`
command. **RTL freeze:** the RTL is frozen at commit `6c5af76`, which no
report of this pass asked to change; from here on a change to it needs a
reason from a report, a review or a failing test, given in its commit
message. The slice passes its whole sign-off run (**SIGNOFF PASS**, run
006, layout of commit `c26be13`). The top is **not signed off**: its whole
run (layout of commit `129df88`) passed every check but the static IR drop,
where it read 2.27% against the top's 1.9% share (SIGNOFF FAIL: 28 checks
passed, IR failed; DRC passed on 642 of 3,210 windows drawn). The items still open are listed below and in
`signoff/pending`, and the figures come from the runs named in the table.

The banks have the kit's typical-only Liberty, so every path through a bank
is an estimate, and their power in the IR figures is the kit's Liberty power
plus the requirement's figure scaled by the enable duty (see Open items).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Steady rate, samples per 1,000 cycles | 1000 | 1000 (slice and top) | sign-off bench, workload |
| Rate with a rebuild every 1,024 samples | 800 or more | 920 (slice), 920 (lowest slice at the top) | sign-off bench, workload |
| Sample latency without refill writes | 22 cycles or less | 14 | slice bench, latency |
| Frame-store bus latency | exactly 10 | 10 | top bench, workload |
| Slice setup and hold, every mode and corner | 0 ps | +45.2 ps, +8.6 ps | run 006, slice sign-off |
| Top setup and hold, every mode and corner (slices by their views) | 0 ps | +33.3 ps, +2.0 ps | run 006, top sign-off |
| Flat timing, both levels' netlists and parasitics | 0 ps | 5 of 6 mode and corner runs pass; **shift at SS -136.9 ps (open)** | run 006, `make flat_timing` |
| Slice cells | estimate 27,000, ceiling 54,000 | 42,727 synthesized, 57,092 placed with buffers and taps | run 006 |
| Top's own cells | estimate 14,000, ceiling 28,000 | 12,219 synthesized, 28,115 routed without taps and fill (4,058 of them hold buffers) | run 006 |
| SLVT share of cells | 28% or less | 6.9% slice, 4.4% top | CI, `make targets_slice targets_top` |
| Slice utilization outside the banks | 50% (45 to 55%) | 46.2% routed | CI, `make targets_slice` |
| Channels between slices | 12 um, no cells | 10.854 um, none | CI, `make targets_top` |
| Clock slew at every clock pin | 80 ps | 62.2 ps slice, 63.1 ps top (SS) | `make targets_slice targets_top` |
| Static IR drop | 0.5% slice, 1.9% top | 0.47% slice; **2.27% top (open)** | run 006 |
| Idle and two-of-eight power | 15% and 40% of full load | 8.82% and 31.85% of 223.2 mW | run 006, `make power_figures` |
| Line and branch coverage | 90% | slice 100%, 99.6%; top 98.5%, 98.0% | CI, `make coverage_slice coverage_top` |
| Mutants caught | 26 of 30, 14 of 20 | slice and top pass (survivors in the run logs) | CI |

## Open items

Each open item stands in `signoff/pending` with its figure, and the run
record says what was run for it.

- Top static IR drop: 2.27% on VDD and 2.29% on VSS against the top's 1.9%
  share, worst where the slices' current enters their M6 pins (6.7% with
  the first grid). Each slice counts at its own run's 93.5 mW, of which
  45.7 mW is the kit bank Liberty's own power beside the requirement's bank
  figure.
- Flat timing in shift mode at SS: `fsw_rst_n` reaches the slices' bus
  stages through their test-mode reset bypass in 1189 ps against the shift
  constraints' 1000 ps bound on resets. The slices' views are written in
  the functional mode and carry no such arc, so the top's own sign-off does
  not see it. The bound follows the functional mode's, although the tester
  holds the resets inactive while the chains shift; changing it changes the
  constraints of every stage.
- The kit's bank Liberty has internal power of its own (about 2.8 mW a bank),
  and sign-off adds the configured bank power to it, so the IR drop counts
  the banks at more than the requirement's 1.5 and 2.5 mW times their duty.
- The top's clock tree is balanced on its wire estimate to about 27 ps but
  reads 140 to 180 ps between branches on its routes, which costs about
  4,000 hold buffers in the spine. The top's `scan_en` is buffered by the
  placer's repair, not by a tree of its own as in the slice.
- The reset synchronizer's test bypass is folded by synthesis into each
  register's reset gating with a redundant term, so sign-off's crossing
  check takes the raw `rst_n` into those cones on the listed reason alone.

## Layout

The repository holds the RTL (`rtl/`), the reference model and the Murphi
models of the slot-order protocol (`model/`), the testbenches (`tb/`),
constraints by mode (`sdc/`), the layout scripts of each stage (`flow/`),
the project's own checks (`tests/`), the sign-off configuration
(`signoff/`), the documents (`doc/`) and the run records (`runs/`). The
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
| `make signoff` | both levels to GDS, the whole sign-off of the slice and then the top, and the project's own checks (targets, netlist simulations, flat timing, power figures, GDS cases) |
| `make final`, `make top_final SLICE_DB=build/smp_slice/9_final.odb` | each level through its final database, DEF and netlist; `slice_gds` and `top_gds` merge the GDS |
| `make flat_timing`, `make power_figures` | flat timing and the idle and two-of-eight power figures, on the whole sign-off runs' netlists and parasitics |
| `make model` | the Murphi models (outside CI; needs the rumur package) |
| `make pictures`, `make ir_pictures` | the layout pictures and IR maps in `doc/images/` |

Each stage writes a database and rebuilds only when the content of its
inputs changes. Synthesis and layout run at eight threads, at which they
repeat exactly. The CI entry point is `.ci/run`, which calls `make test`.
