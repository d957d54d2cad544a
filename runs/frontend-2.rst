frontend-2: sweep request budget
================================

The front end synthesized to 9,773 cells (2,104 flip-flops, 26 clock gates)
with 1,444.4 um2 of cells and 749.1 um2 of SRAMs, which gives a core of
4,301 um2 for 51% and an outline of 46.332 x 96.12 um.

With 650 ps outside on every port, 31 endpoints failed, all from ``sweep_addr``
and ``sweep_valid``. The sweep address selects the row index ahead of the edge-2
register, and the 126 ps left inside could not hold that logic::

    sweep_addr[1] (in)                         654.34
    _15162_/Y (AND4x1_ASAP7_75t_SL)            699.53
    _15163_/Y (AND5x1_ASAP7_75t_SL)            733.36
    last_sweep$_SDFF_PN0_/D                    795.68
    slack (VIOLATED)                           -53.65

The epoch control that drives these inputs sits in the top logic within 60 um of
the pins, so the top needs about 150 ps for its side. The sweep inputs now get
500 ps outside.

.. list-table::
   :header-rows: 1

   * - Run
     - Sweep inputs outside (ps)
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - SLVT
   * - frontend-1
     - 650
     - -53.65
     - -417.52
     -
     -
   * - frontend-2
     - 500
     - +5.12
     - 0
     - +11.02
     - 147 cells (1.4%)

In frontend-2 the worst path runs from ``upd_class[0]$_DFF_P_`` to the port
``upd_class[0]``. ``make check-aca_frontend`` passes, at 59.6% utilization.

The front end's RTL then took the sweep request into a register loaded straight
from the ports, one cycle ahead of its slot, and its SDC went back to 650 ps on
the sweep inputs, like the other ports from the top logic (frontend-3 bounded
the freed test controls, see top-2; frontend-4 restored the budget).

.. list-table::
   :header-rows: 1

   * - Run
     - Sweep inputs outside (ps)
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - SLVT
   * - frontend-3
     - 500
     - +4.06
     - 0
     - +10.94
     - 161 cells (1.5%)
   * - frontend-4
     - 650
     - +0.76
     - 0
     - +10.99
     - 153 cells (1.4%)

In frontend-4 the worst path runs from the port ``sweep_valid`` to
``sweep_word[6]$_DFFE_PP_``, the new sweep register's enable. ``make
check-aca_frontend`` passes at 59.6%. ``make early-aca_frontend`` passes
constrained and exceptions and fails sdc only for want of ``[[timing.port]]``
entries in ``signoff/aca_frontend.toml``.
