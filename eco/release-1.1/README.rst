.. ===========================================================================
.. README.rst  Release 1.1 late change, kept for its commit
.. ===========================================================================

=======================================
Release 1.1 late change (ECO)
=======================================

Release 1.1 is a late change on the routed release 1.0 top: the TAP's ring
packet loses its reset and is loaded one ``tck`` edge before its request
rises. The RTL and bench change was a patch applied to a copy of ``rtl/``
and ``tb/``, and a stage script edited the routed release 1.0 top. Since
release 1.2 the change is part of ``rtl/`` and ``tb/``, and the top is laid
out anew, so this folder is not part of the build or of CI.

The files run at commit ``d57b20a``, where they stand at the paths below. In
a clean checkout of that commit, ``make signoff`` rebuilds the release 1.0
databases, applies the patches, runs the ECO stage and signs off the
changed top (run 010 and run 011 record it). The table gives each file's
place at ``d57b20a``:

==========================  ==================================  =======================================
File here                   Path at ``d57b20a``                 Role
==========================  ==================================  =======================================
``tap_packet_rtl.patch``    ``eco/tap_packet_rtl.patch``        TAP change, applied to a copy of ``rtl/``
``tap_packet_bench.patch``  ``eco/tap_packet_bench.patch``      Bench change, applied to a copy of ``tb/``
``top_eco.mk``              ``mk/top_eco.mk``                   Patched sources, synthesis, stage, GDS
``top_eco_tap.tcl``         ``flow/top_eco_tap.tcl``            Stage script on the routed top
``eco_picture.py``          ``flow/eco_picture.py``             Rerouted nets, before and after
``smp_top_eco.toml``        ``signoff/smp_top_eco.toml``        Sign-off configuration with ``[frozen]``
``smp_top_eco.json``        ``designs/smp_top_eco.json``        Design description of the patched top
==========================  ==================================  =======================================

The stage's wiring check is a procedure in ``tools/eco_hooks.tcl``, at the
same path at ``d57b20a``. Each file here is the same, byte for byte, as at
that commit.
