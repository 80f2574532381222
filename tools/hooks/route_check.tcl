# Router DRC count of the routed design, with laypnr's own check mode. Sourced with
# drc_report set; leaves the violations in that file.
detailed_route -check_only -output_drc $drc_report
