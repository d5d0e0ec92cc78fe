# IRQ DRIVER TURNED INTO AN INVERTER
/^ BUF[A-Za-z0-9]*_ASAP7_75t_[A-Z]* [^ ]* (\.A([^)]*),$/{
N
s/^ BUF[A-Za-z0-9]*_ASAP7_75t_[A-Z]*\( [^ ]* (\.A([^)]*),\n *\.Y(irq));\)$/ INVx6_ASAP7_75t_L\1/
}
