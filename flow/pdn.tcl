# ----------------------------------------------------------------------
# pdn.tcl
# Rails, straps over cells and macros, supply pins
# ----------------------------------------------------------------------

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid; the M8 and M9 straps are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
foreach layer {M5 M6 M8 M9} {
  lassign $::env(PDN_${layer}_STRAPS) width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing \
    -pitch $pitch -offset $offset
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The stacks to M8 pass M6 and M7 pads. Their cuts keep the deck's 45 nm
# via spacing only at an explicit pitch.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.34 0.34}

# Macros: their supply pins run on M4 across the whole macro, and the
# core's M5 straps cross them
define_pdn_grid -name macros -macro -cells $::env(MACRO_NAMES) \
  -voltage_domains CORE -halo {2 2 2 2}
add_pdn_connect -grid macros -layers {M4 M5}

# Denser M5 over the macros where PDN_MACRO_M5_STRAPS is set. A 64x64
# register file is 8.4 um wide, so the core's 5.4 um pitch crosses each
# of its M4 supply pins only once or twice for each net.
if {[llength $::env(PDN_MACRO_M5_STRAPS)]} {
  lassign $::env(PDN_MACRO_M5_STRAPS) width spacing pitch offset
  add_pdn_stripe -grid macros -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
  add_pdn_connect -grid macros -layers {M5 M6}
  add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch {0.34 0.08}
}
