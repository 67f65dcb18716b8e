# bse timing libraries by corner

# Read each corner's cell libraries and the SRAM views
# The SRAMs have one typical view, read into every corner; the constraints derate it.
proc corner_library_files {corner} {
    global platform_dir
    set lib_dir $platform_dir/lib/NLDM
    set files {}
    foreach vt {R L SL} {
        lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
            $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
    }
    return [concat $files $lib_dir/fakeram7_64x256.lib $lib_dir/fakeram_256x128.lib]
}
define_corners {*}$timing_corners
foreach corner $timing_corners {
    foreach file [corner_library_files $corner] {
        read_liberty -corner $corner $file
    }
}
