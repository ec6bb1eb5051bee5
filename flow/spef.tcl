set out $::env(OUT)
set platform $::env(PLATFORM_DIR)
set corner $::env(SPEF_CORNER)
set spef $out/final_$corner.spef

read_db $out/final.odb

# extraction
# The kit's rules hold one model, which every corner takes. The vias' resistance is the
# database's, from the platform's layer settings.
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

# The writer only warns when nothing was extracted, as from an unrouted database.
file delete $spef
write_spef $spef
if {![file exists $spef]} {
  error "spef: nothing extracted from $out/final.odb"
}
