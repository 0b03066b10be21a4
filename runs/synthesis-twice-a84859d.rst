Synthesis twice on a84859d
==========================

Every latency must be the same after a rebuild, so a rebuild must give the
same netlist. We synthesized ``a84859d`` with ``make synth`` into two empty
build folders, side by side, and then once more through ``make
synth-twice``, which runs two syntheses one after the other and compares
the netlists with ``scripts/compare_netlists.py``. A fifth netlist came
from a full-size run of the same commit in another worktree.

.. list-table::
   :header-rows: 1

   * - Netlist
     - How
     - SHA-256 of ``hub_top.json``
   * - ``synthA``, ``synthB``
     - ``make synth BUILD=...``, side by side
     - ``7572857e...caf3d``, both
   * - ``twice/first``, ``twice/second``
     - ``make synth-twice``, one after the other
     - ``7572857e...caf3d``, both
   * - Full-size run
     - ``make full`` in another worktree
     - ``7572857e...caf3d``

All five files are identical byte for byte (100,767,564 bytes, 413
modules, 100,962 cells, 44,678 net names), so nothing had to be removed
before comparing them. The source attributes hold relative paths (``rtl/``
and ``flow/``) and the installed Yosys library's path, and the JSON holds
no date. ``compare_netlists.py`` drops the directories from source paths
anyway, so that a checkout in another place compares equal, and it reports
``PASS, identical apart from source directories`` on both pairs.

::

   build/twice/first/synth/hub_top.json: 413 modules, 100962 cells, 44678 net names
   build/twice/second/synth/hub_top.json: 413 modules, 100962 cells, 44678 net names
   compare_netlists: PASS, identical apart from source directories

Not checked: synthesis with another number of ABC threads or on another
machine, and place and route, whose results depend on the seed and were
not repeated here.
