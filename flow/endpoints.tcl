# Unconstrained endpoint gate

# check_setup writes "There is 1 unconstrained endpoint." for one and "There
# are N unconstrained endpoints." for more, then lists them. The gate fails on
# either form and on any line at all, since the report holds nothing else.
proc check_unconstrained {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    if {[regexp -nocase {unconstrained\s+endpoint} $text] || [string trim $text] ne ""} {
        error "check failed: unconstrained endpoints, see $path"
    }
}
