.. ============================================================================
.. runs/antenna : markers of the strict antenna check
.. ============================================================================

Each ``.txt`` file here is the output of ``scripts/antenna_strict.py`` on
the report of the strict antenna deck (``flow/signoff.mk``), copied from
``build/antenna``: ``jbs_part_route6.txt`` from ``make antenna-strict-part``
on part-route-6 after its fourth ECO round, and ``jbs_part_release13.txt``
from the same deck on release 1.3's partition, built again
(``runs/part_route.rst``, sections 7 and 8), and ``jbs_top_route13.txt``
from ``make antenna-strict-top`` on top-route-13 (``runs/top_route.rst``,
section 25).
