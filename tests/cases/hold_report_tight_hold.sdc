# Partition constraints with a hold margin that repair never saw
source constraints/stream_partition.func.sdc

# Ask for 0.3 ns more hold on every clock than the 50 ps that the layout was
# repaired for, so that the SRAM data pins miss at the fast corner
set_clock_uncertainty -hold 0.350 [all_clocks]
