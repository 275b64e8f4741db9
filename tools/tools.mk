# ===========================================================================
# tools.mk  How synthesis, layout, simulation and equivalence run
# ===========================================================================

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
MACROS       ?= fakeram_256x64 fakeram7_256x32

# ---------------------------------------------------------------------------
# Synthesis (gatesyn)
# ---------------------------------------------------------------------------
SYNTH_EFFORT      ?= high
SYNTH_LEAK_PRICE  ?= 0.04
SYNTH_LATE_DERATE ?= 1.15
SYNTHESIZE         = gatesyn tools/synth.tcl
SYNTH_SETTINGS     = $(MACROS) $(SYNTH_EFFORT) $(SYNTH_LEAK_PRICE) $(SYNTH_LATE_DERATE)

# ---------------------------------------------------------------------------
# Layout (laypnr, running the OpenROAD scripts in flow/)
# ---------------------------------------------------------------------------
LAYOUT = laypnr -no_init -no_splash -threads $(FLOW_THREADS) -exit

# The layout tool's own repair commands, which the routing stages call
# through the procedures of these files: both levels' and the top's alone
LAYOUT_HOOKS := tools/layout_hooks.tcl
TOP_HOOKS    := tools/top_hooks.tcl

# ---------------------------------------------------------------------------
# Simulation (Poppy)
# ---------------------------------------------------------------------------
SIMULATE = poppy sim

# ---------------------------------------------------------------------------
# Equivalence (gatesyn ref and eqcheck)
# ---------------------------------------------------------------------------
EQUIVALENCE = bash tools/equivalence.sh

export PLATFORM_DIR MACROS SYNTH_EFFORT SYNTH_LEAK_PRICE SYNTH_LATE_DERATE LAYOUT_HOOKS TOP_HOOKS

# ---------------------------------------------------------------------------
# Pictures (OpenROAD, since the layout tool draws none)
# ---------------------------------------------------------------------------
PICTURE = openroad -no_init -no_splash -exit

# ---------------------------------------------------------------------------
# Power: RTL activity (Poppy's Verilator interface, tracing SAIF)
# ---------------------------------------------------------------------------
ACTIVITY_BUILD = poppy verilate --binary --timing --trace-saif --trace-underscore --build-jobs $(THREADS)

# ---------------------------------------------------------------------------
# Benches with assertions from random starts (Poppy's Verilator interface)
# ---------------------------------------------------------------------------
# $(call bench_build,time unit,include folders,file list,folder) builds the
# program bench in the folder, with every RTL file at the given unit
bench_build = poppy verilate --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique --build-jobs $(THREADS) \
  --timescale $(1)/$(1) $(addprefix -I,$(2)) -f $(3) --Mdir $(4) -o bench

# How the simulator starts a line on an error or a failed assertion
BENCH_ERROR := %Error

# Starts of their runs: random values from three seeds, then every bit at one
BENCH_STARTS      := seed1 seed2 seed3 ones
BENCH_START_seed1 := +verilator+rand+reset+2 +verilator+seed+1
BENCH_START_seed2 := +verilator+rand+reset+2 +verilator+seed+2
BENCH_START_seed3 := +verilator+rand+reset+2 +verilator+seed+3
BENCH_START_ones  := +verilator+rand+reset+1

# ---------------------------------------------------------------------------
# Gate-level simulation: scan shift and four-state reset (Poppy)
# ---------------------------------------------------------------------------
# $(call gatesim,bench,file list) runs a netlist bench in four states from
# X, with the cells' specify blocks off. Plusargs may follow.
gatesim = poppy sim -nospecify --threads $(THREADS) --top $(1) -f $(2)
