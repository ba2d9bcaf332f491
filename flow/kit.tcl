# IHP SG13G2 views for every OpenROAD stage
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
foreach macro $macros {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# Liberty by corner: the slow corner alone up to placement, slow and fast from the clock tree on
if {![info exists corners]} {
  set corners slow
}
set views {
  slow {stdcell slow_1p08V_125C io slow_1p08V_3p0V_125C sram slow_1p08V_125C}
  typ {stdcell typ_1p20V_25C io typ_1p2V_3p3V_25C sram typ_1p20V_25C}
  fast {stdcell fast_1p32V_m40C io fast_1p32V_3p6V_m40C sram fast_1p32V_m55C}
}
define_corners {*}$corners
foreach corner $corners {
  set view [dict get $views $corner]
  read_liberty -corner $corner $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $view stdcell].lib
  read_liberty -corner $corner $kit/sg13g2_io/lib/sg13g2_io_[dict get $view io].lib
  foreach macro $macros {
    read_liberty -corner $corner $kit/sg13g2_sram/lib/${macro}_[dict get $view sram].lib
  }
}

# Pads and cells kept out of synthesis stay out of repair, once a design is linked
set dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dlh* sg13g2_dll*}
