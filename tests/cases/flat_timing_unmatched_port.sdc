# Partition constraints with a port that the partition does not have
source constraints/stream_partition.func.sdc

# Budget the top's resync strobe, which the partition receives as cfg_resync
set_input_delay {*}$fe_clock -max 2.5 [get_ports resync_strobe]
