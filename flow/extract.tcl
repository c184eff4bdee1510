source $::env(FLOW_SETUP)
source flow/lib.tcl
source flow/$design/route.tcl
set_thread_count $::env(NUM_THREADS)

# Extraction rewrites the wires it reads, so it runs in a session of its own
# on a saved database, and the routed database is never saved after it.
read_lef $tech_lef
read_lef $cell_lef
read_lef $view_dir/$sram_master.lef
read_db $::env(EXTRACT_ODB)
foreach corner {slow typical fast} rules [list $rcx_rules_slow $rcx_rules_typical $rcx_rules_fast] {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  write_spef $::env(EXTRACT_PREFIX)_$corner.spef
}
