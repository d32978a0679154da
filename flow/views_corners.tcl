# Libraries of the sign-off corners

# Give each corner its cell libraries and the macros' typical view
set corner_libraries [dict create \
  SS "$::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)" \
  TT "$::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)" \
  FF "$::env(BC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)"]
