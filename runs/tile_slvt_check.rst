.. ==========================================================================
.. tile_slvt_check.rst
.. The tile's SLVT and reset checks return their checkers' status
.. ==========================================================================

==========================================
Tile SLVT and reset checks: exit status
==========================================

Requirement 4 caps SLVT cells at 25% of each level. The tile's repair stage
resizes cells and swaps their threshold after synthesis, so the SLVT share of
the final tile is measured only by ``make check-tile-vt``, which ``make
check-tile`` and ``make signoff`` run. This record gives the runs of that
target and of ``make check-tile-reset`` on bad inputs and on the final tile
of release 2.0, at commit ``6f36b61``. The tile's layout was rebuilt from the
committed files at THREADS=8 before these runs; its final DEF has SHA-256
``c49c351c...``, the same as release 1.3 and release 2.0, and its final
netlist ``12712ab4...``.

1. Bad inputs
=============

The SLVT check was given a netlist of 20 inverters, 10 of them SLVT and 10
RVT, as the tile's final netlist (``make check-tile-vt TILE_FINAL_V=FILE``,
with the tile folder pointed at a scratch folder). The reset check was given
a simulator that prints nothing (``POPPY=true``), so the reset log has no
``UNKNOWN`` line to read.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Target and input
     - Makefile before ``6f36b61``
     - Makefile at ``6f36b61``
   * - ``check-tile-vt``, 10 of 20 cells SLVT
     - Prints ``FAIL: SLVT share 50.00 % is over the limit of 25 %``; make
       exits 0
     - Prints the same line; make stops with ``Error 1`` and exits 2
   * - ``check-tile-reset``, empty reset log
     - Prints nothing; make exits 0
     - make stops with ``Error 1`` and exits 2

2. The final tile netlist
=========================

``make check-tile-vt`` on the final tile netlist of release 2.0, at commit
``6f36b61``, exits 0:

.. code-block:: text

   cells 18268
   R     14295  78.25 %
   L      3131  17.14 %
   SL      842   4.61 %

The SLVT share of the tile is therefore 4.61% (842 of 18,268 cells), under
the 25% cap. In the same rebuild ``make tile`` ran ``check-tile``, with the
reset check's ``UNKNOWN sr_data_valid 0 sr_data 0 CYCLES 40``, and exited
0.

3. Other recipes
================

The top's SLVT, scan and reset checks already return their checkers' status
(``exit ${PIPESTATUS[0]}``, or the status kept in a variable). No other recipe
of the project's own checks pipes a checker's output; the hand-off check
reads each report's last line with ``grep``, whose status is the one the
recipe keeps.
