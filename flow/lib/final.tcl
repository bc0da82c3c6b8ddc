# the closing stage of a routed level: area and flavours, fill, the database, DEF and netlist,
# extracted parasitics read for each corner, and timing at both corners
proc finish_routed_level {out report_dir corner_note} {
    # area and flavours before fill
    report_outline $report_dir/final_outline.txt
    report_cell_usage $report_dir/final_cells.txt

    # fill: plain fillers only, since decap cells next to routed wires can break M1 spacing. Repair
    # puts a few SLVT cells in either level, whose rows need fillers of their own flavour (DPL-0050).
    filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
    check_placement -verbose
    global_connect
    check_supplies
    check_macros

    # the database and DEF go out before extraction, which drops the router's patches
    set base [file rootname $out]
    write_db $out
    write_def $base.def
    write_verilog $base.v

    # extracted parasitics, one rule set for every corner
    extract_routed_parasitics $base.spef {slow fast}
    report_timing_summary $report_dir/final_timing.txt $corner_note
    report_checks -path_delay min -group_path_count 5 -digits 1 >> $report_dir/final_timing.txt
}
