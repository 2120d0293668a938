# expect: no spare groups
# every spare cell and spare net deleted, and the spares' pins taken off function nets
/^ *- spare_/{
  :statement
  /;[[:space:]]*$/!{
    N
    b statement
  }
  d
}
s/ ( spare_[^ ]* [^ ]* )//g
