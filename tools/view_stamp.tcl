# The layout tool stamps every LEF, Liberty and SDC it writes with a comment line that names it. The views
# are committed, so this replaces that line with one of the project's, which names the make target.
proc stamp_view {file line} {
    set in [open $file r]
    set text [read $in]
    close $in
    set out [open $file w]
    puts $out $line
    foreach kept [split [string trimright $text \n] \n] {
        if {![string match "*generated-by:*" $kept]} { puts $out $kept }
    }
    close $out
}
