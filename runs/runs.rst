.. ============================================================================
.. runs.rst : table of flow runs
.. ============================================================================

==========
Flow Runs
==========

Every flow run that decided something is listed in the following table, with
its record. Timing is at SS with 5% derates, 10% on the SRAMs and 28 ps of
setup uncertainty. Hold is the count of endpoints that miss it at FF, from
the clock tree on. Area is cell area without macros. Up to global routing the
figures are the flow's, with its 140 ps margin on the B0 port budgets; for a
sign-off run they are sign-off's, on extracted parasitics, and DRC is the
count of judged markers of its ``drc`` check.

.. table:: Table 1. Runs

   ===  ========  ===============  =======  =======  ======  =========  =====  =========  ========================
   Run  Commit    Stage reached    WNS ps   TNS ps   Hold    Overflow   DRC    Area um2   Record
   ===  ========  ===============  =======  =======  ======  =========  =====  =========  ========================
   01   1306ea5   synthesis        \-       \-       \-      \-         \-     6,677      01_first_synthesis
   02   e9e36fd   bench only       \-       \-       \-      \-         \-     \-         02_stage_t_depth
   03   ee67124   models           \-       \-       \-      \-         \-     \-         03_models
   04   1306ea5   detail place     0.0      0.0      \-      \-         \-     7,708      04_placement
   05   7ecac81   detail place     -2.4     -4.8     \-      \-         \-     7,531      05_placement_media_ready
   06   2136087   global route     -65.5    -65.5    7,080   0          \-     \-         06_first_clock_tree
   07   69aeb03   sign-off         +5.3     0.0      1,356   0          23     9,293      07_first_routing
   08   ec9ad5c   sign-off         +16.6    0.0      1,381   0          0      9,205      08_full_pass
   09   8d0f57f   global route     -2.2     -6.7     \-      0          \-     \-         09_grid_and_balance
   10   2290691   sign-off         -29.9    -59      1,234   0          0      9,346      10_full_pass_rtl_fix
   11   e1aa40c   global route     -90.1    -27,413  \-      0          \-     \-         11_hold_by_corner
   12   3597bab   sign-off         +3.5     0.0      126     0          0      9,571      12_release_run
   13   38e68a0   route repair     \-       \-       \-      \-         \-     \-         13_route_repair_retry
   14   5fc85c5   global route     +0.5     0.0      \-      0          \-     9,535      14_port_balance
   15   858934f   global route     +0.3     0.0      \-      0          \-     9,562      15_tree_without_padding
   16   92a5aa8   sign-off         -3.8     -3.8     0       0          0      9,588      16_end_to_end
   17   3148ec2   tree step        \-       \-       \-      \-         \-     \-         17_balance_groups
   18   3148ec2   sign-off         -10.5    -19.3    0       0          0      9,615      19_routed_tree
   19   8294598   sign-off         +1.0     0.0      0       0          0      9,615      19_routed_tree
   20   8acbda8   global route     -3.3     -14.2    \-      0          \-     \-         20_outline
   21   b2b1394   sign-off         -17.2    -50.3    0       0          0      9,661      20_outline
   22   16d1154   sign-off         +17.3    0.0      2       0          0      9,660      22_closure
   23   f06729f   sign-off         +13.8    0.0      0       0          0      9,660      23_reroute
   24   6324fa1   sign-off         +17.6    0.0      7       0          0      9,634      24_clean_run
   25   4e8f89d   sign-off         +17.8    0.0      0       0          0      9,638      25_clean_run
   26   e150d8c   B0 route         \-       \-       \-      \-         \-     \-         26_trials_after_release
   26   6838ebd   sign-off         +18.3    0.0      2       0          0      9,643      26_trials_after_release
   27   7ecb4dc   global route     -4.9     -4.9     \-      0          \-     8,642      27_drain_and_outline
   28   dce9185   global route     -78.7    -628.9   \-      0          \-     8,600      27_drain_and_outline
   30   c1603f1   sign-off         +9.5     0.0      0       0          0      8,566      27_drain_and_outline
   30   b30717d   release run      +9.5     0.0      0       0          0      8,566      27_drain_and_outline
   ===  ========  ===============  =======  =======  ======  =========  =====  =========  ========================
