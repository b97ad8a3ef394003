# kenmare_kf flow constraints

# Leave scan_en and scan_mode free of case analysis, so that every stage also repairs the shift paths.
# Sign-off holds them in each of its modes.
set ::kenmare_scan_free 1
source constraints/kenmare_kf.func.sdc
