# Nets of stepping B that stepping B1's patch joins, each named by its function. scripts/find_nets.py
# finds them in B's netlist, and the ECO takes one whose wiring stays on M1 to M4.

# REGISTERS
reset = inv(reg("u_reset_pipeline.u_core_sync.sync_stage[1]"))
window_start = reg("u_window_timebase.window_start")
dump_valid = reg("dump_valid_merged")
first_word = reg("u_alarm_aggregate.first_word")
instance_snr = vec("dump_data_merged", 64)[48:]
minimum_snr = vec("u_alarm_aggregate.minimum_snr", 16)
turn = vec("u_result_stream.turn", 3)
state = vec("u_result_stream.state", 2)
free_places = vec("u_result_stream.free_places", 5)
address = vec("u_apb_bridge.access_address", 12)
access_valid = reg("u_apb_bridge.access_valid")
access_write = reg("u_apb_bridge.access_write")

# RUNNING MINIMUM
clear = reset | window_start
take = dump_valid & first_word & less(instance_snr, minimum_snr)
load_minimum = take & inv(clear)
hold_minimum = inv(take | clear)
turn_0 = turn[0]
turn_1 = turn[1]
turn_2 = turn[2]

# SUMMARY LOAD
summary_write = equal(state, 2) & inv(equal(free_places, 0))
load_last = summary_write & inv(reset)
hold_last = inv(summary_write | reset)

# READ DECODE
top_access = access_valid & inv(address[11])
not_access_valid = inv(access_valid)
address_11 = address[11]
not_access_write = inv(access_write)
top_read = top_access & inv(access_write)
not_top_read = inv(top_read)
upper_zero = equal(address[4:11], 0)
address_0 = address[0]
address_1 = address[1]
address_2 = address[2]
address_3 = address[3]
not_address_1 = inv(address[1])
not_address_3 = inv(address[3])
