# Multicycle paths of one clock

# Slice readback
# A slice read or CHAN read writes slice_select in step 0 of the access, and
# the acknowledge takes slice_read only at the end of step 7. The select
# therefore holds for six cycles before slice_read is used, and the register
# file asserts that it holds for the last two. The select crosses the die to
# every slice's read register and back, which one cycle cannot carry.
set slice_selects [get_cells u_regfile*slice_select*]
set slice_reads [get_cells u_regfile*slice_read*]
set_multicycle_path 2 -setup -from $slice_selects -to $slice_reads
set_multicycle_path 1 -hold -from $slice_selects -to $slice_reads
