r27: release 1.2 rebuilt from its frozen sources
================================================

Once ``rtl/`` and ``tb/`` held 1.2's RTL and the locked bench, release 1.2
was rebuilt from its own sources to show that make still gives the released
layout. A clean clone of e7370cc with an empty build folder ran ``make
THREADS=4 rebuild-check-1.2``, which synthesizes release 1.1's RTL from
``release/1.1``, lays it out as the base variant, applies ``eco/`` to a copy
that takes that RTL, synthesizes the copy, computes and applies the ECO, and
compares the ECO's ``6_final`` DEF, netlist and SPEF with the sha256 of the
release run's files (``release/1.2.sha256``, from r23).

.. code-block:: text

   cd .../rb12b/flow/results/sky130hd/dwo/eco && sha256sum -c .../release/1.2.sha256
   6_final.def: OK
   6_final.v: OK
   6_final.spef: OK

The rebuild took about 10 minutes on 4 threads, with the whole-flow runs of
the v13 variant and other simulations on the machine beside it. The
GDS was not compared, since its writer stamps it. The sign-off run of the
rebuilt layout (``make signoff-1.2``) was not run here. It is part of the
release of 1.3.

Later commits change ``flow/config.mk`` and ``flow/handoff_sdc.tcl`` only for
variants other than base and eco, and the check is run again at the release
commit.
