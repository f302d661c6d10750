bank-place-2: first legal placement
===================================

Same RTL and floorplan as bank-place-1 (``QUEUE_DEPTH`` 8, core
164.70 x 82.35 um), with the channel keep-outs removed before legalization.
The flow ran synthesis, floorplan, global placement with timing and
routability, ``repair_design`` and detailed placement. No setup repair ran
after placement. Figures are at the slow corner with ideal clocks and
placement parasitics (``flow/figures.tcl``)::

    figures 3_place: cells 35581 flops 8597 cell_area_um2 5555.0 macro_area_um2 1357.7 utilization_pct 51.5 wns_ns -0.141 tns_ns -49.69 hold_wns_ns 0.010

The worst endpoints all sit behind the S0 tag lookup::

    u_pending.replay_load_line[3]$_SDFF_PN0_/D   -140.88
    u_tags.g_tag[36].u_gate.u_icg/ENA            -127.66
    u_pending.candidate_valid$_SDFF_PN0_/D        -122.37
    u_tags.line_busy[3]$_SDFF_PN0_/D              -120.64
    u_memreq.g_entry[1].value[7]$_DFF_P_/D        -113.22

The worst path starts at ``u_tags.lookup_set[0]`` and has 28 stages. The set
index needs four buffers (311 ps) to reach the 256 tag entries of the ways'
read multiplexers, then the 51-bit compare, the hit and busy decision, and the
pending table's load select follow in the same cycle.

The picture shows placement density over the macros. The cells spread over
the whole core. The channel between the operand macro and the first data
pair is lightly used, and the north-east corner is empty because nothing
there is attracted to the pins.
