# ----------------------------------------------------------------------------
# handoff_files.tcl : file header of every hand-off view
# ----------------------------------------------------------------------------

# The leading lines of a written file that match pattern give way to head.
# Only the head is rewritten in memory, so large files stream through.
proc replace_head {path pattern head} {
    set source [open $path r]
    set target [open $path.part w]
    puts -nonewline $target $head
    while {[gets $source line] >= 0} {
        if {![regexp -- $pattern $line]} {
            puts $target $line
            break
        }
    }
    fcopy $source $target
    close $source
    close $target
    file rename -force $path.part $path
}

# Three ruled comment lines naming the view and the script that wrote it
proc view_banner {prefix suffix name text script} {
    set rule [string repeat - 76]
    return [join [list "$prefix $rule$suffix" \
                       "$prefix $name : $text, written by $script$suffix" \
                       "$prefix $rule$suffix" ""] \n]
}
