# two damaged port registers: the rebuilt-sector tags lose their reset, so rb_group, rb_last and rb_crc_ok
# stay unknown while the port is idle, and sx_ext_valid is set instead of cleared in reset
proc damage {file pattern replacement} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {[regsub $pattern $text $replacement text] != 1} {
        error "[file tail $file] has no line to damage"
    }
    set channel [open $file w]
    puts -nonewline $channel $text
    close $channel
}

set sources [lindex $argv 0]
damage $sources/xtp_top_rebuild.v {\n\s*out_tag_q <= 4'd0;} {}
damage $sources/xtp_top_soft_port.v {sx_ext_valid <= 1'b0;} {sx_ext_valid <= 1'b1;}
