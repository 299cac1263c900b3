# Release 1.1 final layout as make rebuilds it (scripts/eco_base.py).
# def: sha256 of 6_final.def, equal to the checksum that run r13 recorded.
# gds: sha256 of 6_final.gds with the write dates of its BGNLIB and BGNSTR
# records set to zero, because the stream carries the time it was written.
def aae8c1f221b9936bd233584ec0d5f18c9b188fc81091c1d3c97ba0401c464a94
gds b1331c069625cb0e9b918fee56b402a13bf10a86e98f169babfa3ad443801c77
