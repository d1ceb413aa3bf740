# Puts a header above a written view, so that the file says that it is generated and by what. The lines are
# given without their comment marks; prefix and suffix are the view language's (LEF "# ", Verilog "// ",
# Liberty "/* " and " */").
proc view_header {path prefix suffix lines} {
    set channel [open $path]
    fconfigure $channel -translation binary
    set body [read $channel]
    close $channel
    set channel [open $path w]
    fconfigure $channel -translation binary
    foreach line $lines {
        puts -nonewline $channel "$prefix$line$suffix\n"
    }
    puts -nonewline $channel $body
    close $channel
}
