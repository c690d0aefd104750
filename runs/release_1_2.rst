Release 1.2
===========

Release 1.2 is commit 9fa6c33 (tag ``v1.2``). A fresh clone of it beside the locked files, with an
empty home folder and a plain ``build/``, ran ``make signoff SIGNOFF_FLAGS=--release`` in 134
minutes and then ``make handoff`` in the same checkout in 15 seconds. The sign-off run rebuilt the
base, final, ``final_m1`` and ``fast`` revisions at both levels to GDS, judged the eight
configurations with the release bars and ran every own check on each revision. Its last line was
``signoff: every configuration and check passed``. The hand-off rebuilt no stage: it copied the
views of all four revisions and every pin table equalled the base's.

.. code-block:: text

   SIGNOFF PASS pcu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pcu_slice_final: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS pcu_slice_final_m1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS pcu_slice_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS katydid_pcu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS katydid_pcu_final: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS katydid_pcu_final_m1: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS katydid_pcu_fast: 31 passed; not applicable: antenna, rebuilt, faults
   handoff-pins: PASS, fast pcu_slice has the base's pin table
   handoff-pins: PASS, fast katydid_pcu has the base's pin table

All eight routed DEFs of the release run are byte-identical to those of the development build from
which ``runs/signoff.csv`` and ``runs/fast.rst`` were recorded, so the sign-off figures are those of
the README's table. The ``final_m1`` top has no ``[frozen]`` table now; ``make
check-final-m1-top`` found its DEF equal to the final top's, and the same check refused a copy with
one cell moved. The per-figure excerpts of this run's reports were not copied here.
