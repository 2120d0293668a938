# A released file whose content differs from the release's
# expect: FAILED
/^[0-9a-f]/s/^./0/
