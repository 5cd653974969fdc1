# Liberty timing model of the final layout at one corner

source flow/settings.tcl
set_thread_count $::env(VIEWS_THREADS)
set corner $::env(VIEWS_CORNER)
set libs [dict get [dict create slow $slow_libs fast $fast_libs] $corner]

# One corner a session: with both loaded, the fast model takes the slow clock-to-output,
# which hides hold misses at the top.
foreach lib $libs {
  read_liberty $lib
}
foreach master $macro_masters {
  read_liberty $platform/lib/NLDM/$master.lib
}
read_db $::env(VIEWS_FINAL).odb
read_spef $::env(VIEWS_FINAL).$corner.spef
read_sdc $::env(VIEWS_WORK)/$design.model.sdc

report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(VIEWS_DIR)/$design.$corner.lib
