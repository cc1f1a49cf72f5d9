# ----------------------------------------------------------------------------
# bad_floorplan_compact.sed : derivative with its line buffer and pins misplaced
# ----------------------------------------------------------------------------

# Line buffer unmirrored, its pins facing west, and moved east so that its
# read channel narrows to about 2 um
/u_line_buffer\.u_macro fakeram7_64x256 /s/( [0-9]* \([0-9]*\) ) FN ;/( 200000 \1 ) N ;/

# West pins fe_req_ready and fe_req_valid trade places, which breaks the
# base's pin order. The two pins follow each other in the PINS section.
/^ *- fe_req_ready + NET /{
    :gather
    /ED (.*ED (/!{
        N
        b gather
    }
    s/\(ED ( \)\([0-9]* [0-9]*\)\( ).*ED ( \)\([0-9]* [0-9]*\)/\1\4\3\2/
}
