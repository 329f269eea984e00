# Top level, scan capture, with release 1.3's common constraints, which hold scan_en
# at 0 in every mode but the layout's
set mode capture
source constraints/vlsu_grade.sdc
source tests/cases/scan_en/vlsu_common.sdc
