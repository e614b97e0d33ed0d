# Hold repair with the set-up's hold buffers alone. On this block it stalls after some
# 6,000 buffers, adding more for almost no gain, so the buffers are capped (RSZ-0060 ends it).
if {$hold_buffer_percent > 0} {
  set buffers [get_lib_cells */BUF*]
  set_dont_use $buffers
  unset_dont_use [get_lib_cells $::env(HOLD_BUF_CELLS)]
  if {[catch {repair_timing_helper -hold -max_buffer_percent $hold_buffer_percent} message]} {
    puts "hold_repair: stopped: $message"
  }
  unset_dont_use $buffers
  set_dont_use $::env(DONT_USE_CELLS)
}
