# Read the DEF twice: the first pass counts the spare cells, the second
# writes every one of them again, copies times, under new names of the same
# prefix.
BEGIN { if (copies == "") copies = 1 }

FNR == NR {
    if ($0 ~ /^COMPONENTS /) inside = 1
    else if ($0 ~ /^END COMPONENTS/) inside = 0
    else if (inside && $1 == "-" && index($2, prefix) == 1) extra++
    next
}

/^COMPONENTS / {
    print "COMPONENTS " $2 + extra * copies " ;"
    inside = 1
    next
}

/^END COMPONENTS/ { inside = 0 }

{ print }

inside && $1 == "-" && index($2, prefix) == 1 {
    name = substr($2, length(prefix) + 1)
    for (copy = 1; copy <= copies; copy++) {
        $2 = prefix "copy" copy "_" name
        print "    " $0
    }
}
