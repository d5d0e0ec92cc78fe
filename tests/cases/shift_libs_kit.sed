/set library \[gate_library \$library\]/d
