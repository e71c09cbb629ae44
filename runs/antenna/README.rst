.. ============================================================================
.. runs/antenna : markers of the strict antenna check
.. ============================================================================

Each ``.txt`` file here is the output of ``scripts/antenna_strict.py`` on
the report of the strict antenna deck (``flow/signoff.mk``), copied from
``build/antenna``:

* ``jbs_part_route6.txt``: ``make antenna-strict-part`` on part-route-6
  after its fourth ECO round. ``make signoff`` at commit 2cf2a15 gave the
  same file on the partition built again (``runs/part_route.rst``,
  sections 8 and 10).
* ``jbs_part_release13.txt``: the same deck on release 1.3's partition,
  built again (``runs/part_route.rst``, sections 7 and 8).
* ``jbs_top_route13.txt``: ``make antenna-strict-top`` on top-route-13
  (``runs/top_route.rst``, section 25).
* ``jbs_top_route14.txt``: ``make antenna-strict-top`` on top-route-14 in
  ``make signoff`` at commit 2cf2a15, after the ECO stage ``eco_antenna``;
  ``jbs_top_route14_pre_eco.txt``: the same layout with that stage's list
  emptied, built in a scratch checkout (``runs/top_route.rst``, section
  26).
* ``jbs_top_route14_d_trial.txt``: ``make antenna-strict-top`` on
  top-route-14 with the stage's diode on the flop's ``D`` instead of
  ``SCD``, built in a scratch checkout and not part of the flow
  (``runs/top_route.rst``, section 26.4).
