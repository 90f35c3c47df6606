Early trial of the constant-modulus bound
=========================================

The later functional change saturates the constant-modulus error at a
programmable 6-bit bound inside the tap loop, in the register-only stage that
ends at ``cm_error_reserved``. This trial checks that the stage can take the
compare and select without a new cycle.

``scripts/eco_trial.sh`` applies ``eco/bound_stage_trial.patch`` to a copy of
``rtl/eq_cm_error.sv`` (the error is clipped to plus or minus 512 times the
bound when the bound is not zero), maps the unit with and without the patch
to the kit's LVT cells at SS with Yosys and ABC, and times the stage into the
32 reserved registers with OpenSTA, without wires, with 28 ps of setup
uncertainty and the bound arriving 60 ps after the clock. Its output on
commit ``1b410bf``::

   ECO base stage_slack 829.8
   ECO patched stage_slack 359.0
   eco_trial: cells 4685 -> 4746 (+61), stage slack 829.8 -> 359.0 ps without wires
   eco_trial: the bound logic takes 470.8 ps of the reserved stage

The bound logic takes 471 ps in this mapping, which optimizes for area once
the period is met, against the plan's estimate of about 250 ps. The placed
database of run ``p12b`` gives the stage 761 ps of SS slack, so the patched
stage would keep about 290 ps, as an estimate. The unit grows by 61 cells.

What the trial leaves out: it was not made on the placed database, so no
cell was added or moved there and wire delays are not in the 471 ps. The
bound's flops in the two setting banks and in the filter's copy of the block
settings, and their wiring from the register file, are not in the patch yet.
