# the macro cut off before its end
/END andernach_tpl/,$d
# expect: ends inside a macro
