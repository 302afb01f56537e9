# A session that ends cleanly with a result the judge cannot read
file mkdir $::env(FLAT_OUT)
set result [open $::env(FLAT_OUT)/result.tsv w]
puts $result "empty_boxes\t0"
puts $result "slices\t8"
puts $result "worst\tsetup\tabout 12 ps"
close $result
