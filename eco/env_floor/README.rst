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
the runs its header names. The database ECO, its sign-off configuration
``signoff/erne_pbr_env_floor.toml`` and the make target that applies the
patches are not written yet.
