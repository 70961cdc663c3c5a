# Read the DEF twice: the first pass counts the spare cells, the second
# writes every one of them again under a second name of the same prefix.
FNR == NR {
    if ($0 ~ /^COMPONENTS /) inside = 1
    else if ($0 ~ /^END COMPONENTS/) inside = 0
    else if (inside && $1 == "-" && index($2, prefix) == 1) extra++
    next
}

/^COMPONENTS / {
    print "COMPONENTS " $2 + extra " ;"
    inside = 1
    next
}

/^END COMPONENTS/ { inside = 0 }

{ print }

inside && $1 == "-" && index($2, prefix) == 1 {
    $2 = prefix "copy_" substr($2, length(prefix) + 1)
    print "    " $0
}
