# expect: spare_132_053 has no buf
# one group's spare buffer deleted
/^ *- spare_132_053_buf_0 /d
s/ ( spare_132_053_buf_0 A )//
