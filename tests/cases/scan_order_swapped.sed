# The second and third flops of chain 1 change places in the handed-off table.
/^1\t2\t/{
h
d
}
/^1\t3\t/{
G
s/^1\t3\t\([^\n]*\)\n1\t2\t\(.*\)$/1\t2\t\1\n1\t3\t\2/
}
