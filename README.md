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

The picture shows the routed slice of run 008 (120.0 x 260.3 um) from its
GDS, drawn by `flow/gds_picture.py` (`make pictures`). The routed top of
run 008 (1064.8 x 299.2 um, eight slices over the spine) is in
`doc/images/smp_top_final.png`, the placements of run 006 in
`doc/images/smp_*_place.png`, and the static IR maps of both rails of the
run 008 sign-off runs in `doc/images/smp_*_ir_vdd.png` and `_ir_vss.png`.
Power and drop are summarized in `doc/power.rst`, and the notes for chip
integration are `doc/integration.rst`.

## Status

Both levels are taken from RTL to GDS and were signed off whole by the
`signoff` command, the slice first and then the top on that slice (run 008,
see `runs/008-closing-signoff.rst`; the causes found on the way are in run
007). **The design is not signed off:** the slice passes, and the top
failed its netlist simulations in run 008, on assertions new in this pass,
and flat timing missed hold by 4.13 ps on one output. Both have fixes at
the head of `main` (commits `dfd9cc0` and `c14c838`) that partial runs
passed, but the whole runs on them are not yet made. **RTL freeze:** the RTL was frozen at
commit `6c5af76`; since then it changed only where a report asked for it,
each change named in its commit (the reset synchronizer's bypass built
from kit cells, and handshake assertions that synthesis ignores). The
figures below come from run 008 unless a row names another run: the slice
at commit `f044fe0`, the top at commit `0bdb086`, whose slice inputs are
those of `f044fe0`.

- smp_slice: **SIGNOFF PASS** (28 checks).
- smp_top: **SIGNOFF FAIL** in run 008 on its netlist simulations alone (28 checks passed, among them slack, IR, DRC on 642 of 3,210 windows drawn, LVS trace and levels); pending, fixed at `dfd9cc0` by a partial run.

The banks have the kit's typical-only Liberty, so every path through a bank
is an estimate, and so is their power, which sign-off takes from that
Liberty (2.82 mW a bank with its clock running, more than the requirement's
1.5 or 2.5 mW times duty, so nothing is added to it).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Steady rate, samples per 1,000 cycles | 1000 | 1000 (slice and top) | 008, sign-off bench |
| Rate with a rebuild every 1,024 samples | 800 or more | 920 (slice), 920 (lowest slice at the top) | 008, sign-off bench |
| Sample latency without refill writes | 22 cycles or less | 14 | 008, slice bench |
| Frame-store bus latency | exactly 10 | 10 | 008, top bench |
| Slice setup and hold, every mode and corner | 0 ps; hold margin 5 ps at FF | +31.0 ps, +13.9 ps | 008, slice sign-off |
| Top setup and hold, every mode and corner (slices by their views) | 0 ps; hold margin 5 ps at FF | +42.0 ps, +7.0 ps | 008, top sign-off |
| Flat timing, every endpoint, every mode at SS and FF | 0 ps; hold margin 5 ps at FF | setup +21.5 ps, **hold -4.13 ps at FF on one output port (open)** on the layout of run 008; on the top of `c14c838` (partial runs): +7.6 ps, +10.3 ps | 008, `make flat_timing` |
| Slice outline (frozen) | 31,250 um2 | 120.042 x 260.280 um = 31,245 um2 | 008 |
| Top outline (frozen) | 318,560 um2 | 1064.826 x 299.160 um = 318,553 um2 | 008 |
| Slice cells | estimate 27,000, ceiling 54,000 | 44,716 synthesized, 61,032 placed with buffers and taps | 008 |
| Top's own cells | estimate 14,000, ceiling 28,000 | 12,172 synthesized, 29,828 placed and routed without taps and fill (7,705 of them hold buffers) | 008 |
| SLVT share of cells | 28% or less | 5.2% slice, 3.9% top | 008, `make targets_slice targets_top` |
| Slice utilization outside the banks | 50% (45 to 55%) | 47.5% routed | 008, `make targets_slice` |
| Channels between slices | 12 um, no cells | 10.854 um, none | 008, `make targets_top` |
| Clock slew at every clock pin | 80 ps | 67.7 ps slice, 67.1 ps top (SS) | 008, `make targets_slice targets_top` |
| Static IR drop at full load | 0.5% slice, 1.9% top | slice 0.21% VDD, 0.26% VSS; top 1.25% VDD, 1.41% VSS | 008 |
| Full-load power | for the record | slice 66.3 mW; top 539 mW with the slices (8.6 mW its own cells); standard cells of the flat design 230.9 mW | 008 |
| Idle and two-of-eight power | 15% and 40% of full load | 7.95% and 31.39% of 230.9 mW | 008, `make power_figures` |
| Line and branch coverage | 90% | slice 100%, 99.6%; top 99.5%, 99.1% (7 items excluded with reasons) | 008 |
| Mutants caught | 26 of 30, 14 of 20 | slice 30 and 17; top pass (3 survivors that no port shows) | 008 |

## Open items

Each open item stands in `signoff/pending` with its figure, and the run
records say what was run for it.

- **The top's netlist simulations (run 008, open):** the top's netlist runs
  with the slices as RTL from random starts, and the slice RTL's handshake
  assertions fired at 2 and 9 ns, while each slice's synchronized reset was
  still random. Commit `dfd9cc0` holds them off for the first 100 ns; a
  partial top run of the simulations then passed 24 of 24. The whole runs
  of both levels on that RTL are not yet made (synthesis ignores the
  assertions, and the netlists are unchanged).
- **Flat timing (run 008, open):** one endpoint at FF, the output
  `axi_arid[2]`, misses hold by 4.13 ps in every mode, because flat timing
  counts the outputs from a mean clock arrival that the slices' registers
  put about 16 ps later than the top's own mean. Commit `c14c838` repairs
  the top's clocked outputs against a 20 ps reserve; a top built so, timed
  flat with run 008's slice on a partial run's parasitics, passed every
  endpoint (setup +7.6 ps, hold +10.3 ps). Its whole run is not yet made.
- The top's hold buffers: 7,705 on the run 008 layout, against 4,058 in
  run 006, because the slices' views now carry their extracted wires and
  hold is repaired to 15 ps rather than 5 ps. Built from the same views and
  margins, the matched trunks need 31% fewer than the stock tree (run 007).
- A `trst_n` pulse between two `tck` edges clears the TAP's ring packet
  while its request is still raised, so the ring master could take mixed
  bits; the interface now says that `trst_n` must not be asserted then
  (review finding C12, found by a probe of the top bench).
- The top bench's runs take 44 s in all, over the 40 s that sign-off
  suggests; the counter-carry checks need 65,560 cycles.
- In the project's own simulator, the top bench's `reset_ring` and
  `resets_min` runs fail, while they pass in sign-off's; not investigated.
- Three top mutants survive that no port shows (a case arm for a level that
  bank 10 never holds, a constant bit of an unused swizzle row, and the
  BUILDS counter's carry after 65,536 builds); the bars pass.
- Hand-off views are built by `make handoff` but not yet committed or held
  equal by sign-off, and release 1.0 is not made.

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
| `make pictures`, `make ir_pictures` | the layout pictures and the IR maps of both rails in `doc/images/` |
| `make handoff` | the hand-off views of both levels in `build/handoff/` (GDS, databases, LEF, Liberty and SPEF at SS, TT and FF, netlists, the SDC of each mode, and a manifest); see `doc/integration.rst` |

Each stage writes a database and rebuilds only when the content of its
inputs changes. Synthesis and layout run at eight threads, at which they
repeat exactly. The CI entry point is `.ci/run`, which calls `make test`.
