# Tree builder commands that the layout scripts call by a neutral name

# Evens out the standing clock trees after cells were taken out of them, sizing their
# buffers again without looking at the data paths.
proc even_out_clock_trees {} {
    repair_clock_tree -no_timing
}
