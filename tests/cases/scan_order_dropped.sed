# The last flop of the last chain is missing from the handed-off table.
$d
