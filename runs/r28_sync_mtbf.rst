.. ============================================================================
.. r28_sync_mtbf.rst : synchronizer MTBF of every layout
.. ============================================================================

Run r28: Synchronizer MTBF of Releases 1.1 to 1.3 and the Grade
===============================================================

1 What Was Run
--------------

``make sync-mtbf`` on the main build (commit f7c0530 with the layouts of
run r24 for releases 1.1 to 1.3 and the grade's routed layout), and
``make g1200-all`` on commit e547b3a for the grade's final layout with
every synchronizer stage in LVT. Each layout's settling windows were timed
on its own database and parasitics, one corner a session, without derates
or uncertainty. The MTBF takes the measured tau and T0 of run r26, the
request and acknowledge at 100 MHz and every reset synchronizer at one
release each 30 ns (33.3 MHz). The requirement is 1,000 years for the
column of eight instances at SS (specification, section 15.6).

2 Results
---------

The column MTBF of each layout, in years:

==================  ==========  =========  =========  ======  =====================
Layout              SS          TT         FF         Result  Limiting at SS
==================  ==========  =========  =========  ======  =====================
release 1.1         4.2         7.3e11     7.1e31     FAIL    u_core_reset_sync
release 1.2         4.2         7.3e11     7.1e31     FAIL    u_core_reset_sync
release 1.3         3.75        7.2e11     7.1e31     FAIL    u_core_reset_sync
grade, routed       0.0043      1.0e7      3.5e23     FAIL    u_core_reset_sync
grade, final        2.0e6       1.4e20     1.5e36     PASS    u_core_reset_sync
==================  ==========  =========  =========  ======  =====================

The clk synchronizers at SS, with their first stage, settling window and
log10 of the MTBF of one instance in years:

.. code-block:: text

   release 1.1       u_req_sync   SDFHx1 L   858.2 ps  16.10   u_core_reset_sync  DFFASRHQNx1 R  867.6 ps   1.53
   release 1.3       u_req_sync   SDFHx1 R   825.0 ps   2.54   u_core_reset_sync  DFFASRHQNx1 R  867.4 ps   1.52
   grade, routed     u_req_sync   SDFHx1 L   689.4 ps  10.26   u_core_reset_sync  DFFASRHQNx1 R  700.1 ps  -1.46
   grade, final      u_req_sync   SDFHx1 L   689.4 ps  10.27   u_core_reset_sync  DFFASRHQNx1 L  731.8 ps   7.21

The reset synchronizer of the core limits every layout. Its first stage is
DFFASRHQNx1 in RVT in every routed layout, with tau 25.0 ps and a T0 of
33.8 ps through SETN at SS. In LVT (tau 15.2 ps) the same window gives
10^7.2 years for one instance at 833 ps. The apb_pclk synchronizers keep
more than 4,800 ps and read above 10^70 years everywhere.

3 Releases 1.1 to 1.3
---------------------

The three 1.0 GHz releases miss the requirement and are not changed here.
With reset releases at 140 kHz or fewer, releases 1.1 and 1.2 would meet.
Release 1.3 would still miss without any reset, since its swap moved
u_req_sync to RVT: 10^2.54 = 347 years for one instance at 100 MHz of
requests, 43 years for the column. The release notes list the miss
(known weakness 26).

4 Checks
--------

``make g1200-sync-fails`` ran the grade's report against 1e300 years, and
it stopped as it must. The report is written to stop on a missing corner,
a synchronizer without a rate and a first stage without a measured tau,
which no bad input has exercised.

5 Not Done
----------

- No mismatch, noise or supply droop enters tau, and T0 assumes a window
  symmetric about the balance point (run r26).
- The bound of one reset release each 30 ns is the fastest that the
  specification allows, not a measured or system figure.
- The second stage's own metastability and the logic between the stages
  are not modelled beyond the settling window.
