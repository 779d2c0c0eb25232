..
   ------------------------------------------------------------------------
   README.rst  Patches of the envelope floor ECO
   ------------------------------------------------------------------------

=======================
Envelope floor patches
=======================

The envelope floor of release 1.1 (specification, sections 5.3 and 6) is a
functional ECO on the routed database of release 1.0.1. The frozen RTL and
tests stay as they are, and the change is held in patches that apply with
``git apply`` to a copy of the checkout, as given in the following table.

================================  ==================================================================
File                              Content
================================  ==================================================================
``rtl.patch``                     the ``ENV_FLOOR`` register at 0x034, its committed field, the
                                  output unit's loaded, active and selected floor, the two registers
                                  that carry it with its sample, and the clamp in the saturation
                                  stage (``rtl/``, 84 flip-flops)
``bench.patch``                   the model and case generator with the floor, five generated
                                  cases with their magnitudes, three bench runs
                                  (``env_floor_levels``, ``env_floor_commit``,
                                  ``env_floor_register``), a check of the held ``env_data`` in
                                  every run, the bench's register map, the output unit's and APB
                                  unit benches, and the runs in ``design.json``
``faults/*.patch``                bad inputs for the bench, each applying after ``rtl.patch``, with
                                  the runs that must fail named in its header
================================  ==================================================================

The patches were applied to a copy of the checkout and run there: the
block's bench passed all 12 runs on the patched RTL, and the 9 runs of
release 1.0 passed on the frozen RTL with the bench patch applied, while
the three floor runs failed there. Each fault patch failed at least one of
the runs its header names.

The ECO is built by make from a clean checkout, in the steps of the
following table.

==========================  ==========================================================================
Target                      What it does
==========================  ==========================================================================
``env-floor-src``           copies the checkout's sources to ``build/env_floor/src``, applies
                            ``rtl.patch`` and ``bench.patch``, and writes the design file of the
                            sign-off (``scripts/env_floor_design.py``)
``env-floor-synth``         synthesizes the copy with release 1.0's settings: the source of the new
                            logic and ``files.synth`` of the ECO's sign-off
``env-floor-plan``          compares release 1.0's netlist with the copy's, register by register
                            (``scripts/env_floor_plan.py``), and writes the cones to copy, the
                            changed points and the nets of the start database that the cones reuse
``env-floor-patch``         release 1.0.1's routed database (built first if missing), patched,
                            placed, clocked, stitched and routed (``flow/env_floor_eco.tcl``; the
                            changed nets over the other wires, with the nets whose wires end on a
                            pin's M2 bar apart from its access point, ``FLOOR_ROUTE = own``,
                            ``FLOOR_GUARD = m2``, runs/19), then ORFS's final report, which extracts it
``env-floor-round``         the repair round of release 1.0.1 (``flow/eco.tcl``, the repaired nets
                            over the other wires with the same guard, ``FLOOR_ECO_ROUTE = own``) on
                            the extracted patch, then ORFS's final report, which extracts it
                            (variant ``env_floor_round``)
``env-floor-close``         the same round once more, on the extraction of the first round's route,
                            then ORFS's final report and GDS of the variant ``env_floor`` (runs/20)
``env-floor``               ``env-floor-round``, then ``env-floor-close``
``env-floor-signoff``       ``env-floor``, the own checks of release 1.0 on the ECO's layout and
                            ``signoff run signoff/erne_pbr_env_floor.toml``
``env-floor-views``         the hand-off views of release 1.1 and their QA, and the abstract compared
                            with release 1.0.1's
==========================  ==========================================================================

``ENV_FLOOR`` is the first member of ``output_config_t``, so that the packed
fields of release 1.0 keep their bit positions and their registers their
names in the ECO.
