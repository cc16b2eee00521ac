.. =============================================================================
.. r06_slice_signoff_timing.rst  --  first sign-off timing run of the slice
.. =============================================================================

===========================================
r06  First sign-off timing run of the slice
===========================================

The timing group of the sign-off command was run on the routed slice of
run r05 (``signoff run signoff/ctr_slice.toml --only timing -j 2``, 23
minutes). It extracts the layout afresh and times both modes at SS, TT and
FF. The report's lines::

    PASS  parasitics   3 of 3 items passed
    FAIL  electrical   10 of 13 items passed
            fail slew/func/SS: 11 pins over; worst u_uplink_tx.up_data[106]$_DFFE_PP_/SE 0.3482 ns (at most 0.32)
            fail port_buffers: 98 ports meet logic with no buffer or pad between: ctl_req_data[100], ...
    FAIL  slack        38 of 39 items passed
            fail output_setup/func/SS: -0.013816 ns (at least 0), rst_n to egr_ready; 4 of 288 endpoints miss
    PASS  corners      11 of 11 items passed

Register-to-register setup and every hold check passed at every corner
and mode. Three faults remain, each of the flow:

- The reset input reaches ``egr_ready`` through the port mask, whose path
  the flow did not time under the reset's bound, so it was not repaired.
  The flow now times those paths in every stage (commit 04511bc).
- The scan enable tree leaves 11 scan-enable pins at 348 ps of slew against
  the library's 320 ps. The flow holds ``scan_en`` at 0 while it repairs,
  so its tree was not sized.
- 98 input ports drive logic with no buffer between.

Not run here: function, logic, layout and deck checks.
