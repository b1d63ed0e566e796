# Cell and SRAM libraries of one corner

# Read the standard cells in every Vt and the SRAMs
# The sequential libraries come from the views' own copies, whose clock gates pass the clock
# with the test enable held high, so that the gated registers are timed in shift mode.
proc views_read_libraries {corner} {
  set platform $::env(VIEWS_PLATFORM)/lib/NLDM
  set sequential $::env(VIEWS_LIBERTY_DIR)
  set tag [string toupper $corner]
  foreach vt {RVT LVT SLVT} {
    read_liberty $platform/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $platform/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty $platform/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $sequential/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    read_liberty $platform/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
  }
  foreach sram {fakeram_256x128 fakeram7_64x256 fakeram7_128x64} {
    read_liberty $platform/$sram.lib
  }
}
