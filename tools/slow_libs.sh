# Slow-corner Liberty files of the three threshold flavors and the register file's view, which comes last
# because the first file sets the units. Sourced by the equivalence scripts, with PLATFORM_DIR set.
slow_libs=()
for vt in R L SL; do
    for group in AO INVBUF OA SIMPLE; do
        date=211120
        [ $group = INVBUF ] && date=220122
        slow_libs+=("$PLATFORM_DIR/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_${date}.lib.gz")
    done
    slow_libs+=("$PLATFORM_DIR/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib")
done
slow_libs+=("$PLATFORM_DIR/lib/NLDM/fakeregfile_128x64.lib")
