# KLayout technology for the GDS merge

# Copy the kit's technology with the flow's LEF files by absolute path and the kit's layer map. The kit's copy
# names merged.lef beside the DEF, so a DEF read from elsewhere would lose its vias with only a warning.
lassign $argv tech_dir target
set lef_files [lrange $argv 2 end]
set in [open $tech_dir/sky130A.lyt]
set text [read $in]
close $in

# Name the LEF files
set entries [join [lmap file $lef_files { string cat "   <lef-files>$file</lef-files>" }] \n]
if {![regsub {\s*<lef-files>merged.lef</lef-files>} $text "\n$entries" text]} {
    puts stderr "layout_tech: no <lef-files> entry in $tech_dir/sky130A.lyt"
    exit 1
}

# Map the layers by the kit's table
set map "   <map-file>$tech_dir/sky130A.map</map-file>"
if {![regsub {(<lefdef>\s*\n)} $text "\\1$map\n" text]} {
    puts stderr "layout_tech: no <lefdef> section in $tech_dir/sky130A.lyt"
    exit 1
}

file mkdir [file dirname $target]
set out [open $target w]
puts -nonewline $out $text
close $out
puts "layout_tech: wrote $target with [llength $lef_files] LEF files"
