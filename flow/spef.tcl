# SPEF without the time of writing: write_spef puts it on the *DATE line, so that two extractions of one layout gave
# different files. The line stays, empty.
proc write_spef_stable {file} {
    write_spef $file
    set in [open $file r]
    set text [read $in]
    close $in
    if {![regsub {\n\*DATE "[^"\n]*"\n} $text "\n*DATE \"\"\n" text]} {
        error "$file: no *DATE line in the SPEF header"
    }
    set out [open $file w]
    puts -nonewline $out $text
    close $out
}
