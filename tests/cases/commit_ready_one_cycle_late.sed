/^            commit_request <= 1'b0;$/{
n
/^            hreadyout <= 1'b1;$/d
}
