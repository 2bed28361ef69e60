Bank cell count at first synthesis
==================================

The bank was synthesized in ORFS at the slow corner with ``ENTRIES`` at 32,
the value in ``rtl/prf_pkg.sv``. Yosys reports the whole hierarchy in
``build/prf_bank/synth_stat.txt``::

    === design hierarchy ===
        22484 3.36E+03 prf_bank
          262   43.682 prf_bank_entry$prf_bank.g_entry[0].g_present.u_entry

The count is 1,516 cells (6.3%) below the planned 24,000. It contains the two
checkpoint macros and 1,719 buffers that abc inserted, which the flow
removes before global placement, so the bank has 20,763 logic cells besides
the macros. Each entry is 262 cells (128 flops, the select bit, two clock gates and the write
and select logic), so the 32 entries make 8,384 and the read multiplexers,
maintenance engines and BIST compare the rest. The 4,520 flops agree with the
plan's 4,200 flops of entries and about 300 of control.

``ENTRIES`` can be set between 24 and 32. Every step below 32 removes about
262 entry cells and part of the read multiplexers, so 32 is already the value
nearest 24,000. It stays at 32, and no logic was added. The planned size of a
bank should be corrected to about 22,500 cells.

===================== =========
figure                value
===================== =========
cells (synthesis)     22,484
flops                 4,520
abc buffers           1,719
SLVT share            36.7%
synthesis runtime     33 s
===================== =========

The same synthesis gives the top 32,753 cells, of which 3,536 are abc
buffers and six are the banks and context RAMs. That is twice the planned
16,000 and close to the limit of 32,000 in the top's limits. The eight
response buffers take 1,734 cells each (13,872 in all) and the read path
9,058 more. This is a matter for the RTL and the plan, not the flow.
