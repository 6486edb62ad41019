lane-signoff-full-1
===================

The first whole sign-off run of the lane stopped at the netlist that it reads from the routed layout::

    error run: yosys exited with 1: .../layout/final.v:87836: ERROR: Cannot add cell `\scan_en_column_0'
    because a signal with the same name was already created at .../layout/final.v:16936.7-16936.23!

The scan stitching gave its scan enable buffers, the scan output buffers and the root buffer the same names as
the nets that they drive, which a Verilog netlist cannot hold. The trunk script did the same for its branch and
delay buffers. Fix: every net that these scripts create now ends in ``_out``. The run was stopped there and the
lane rebuilt.

Unchecked: every group after the netlist (the run was stopped), so this run decides nothing about timing or
layout.
