# The router writes the access points that it reads back into the database as new ones, and pin_access
# adds a set of its own, so that every ECO session grew the block's access points: the classifier's
# rebuild (layout_13) carried 22,522,784 of them into its fifth round's edit (1.2 GB written, against
# 21,216 and 44 MB after its base route), its route session wrote 4.8 GB, and the router's resumed
# attempts on that database were ended by the kernel at 23 and 49 GB. Every access point is therefore
# destroyed and pin access run afresh on the whole die before a route session reads the database
proc fresh_pin_access { block } {
  set aps [$block getAccessPoints]
  set before [llength $aps]
  foreach ap $aps {
    odb::dbAccessPoint_destroy $ap
  }
  unset aps
  pin_access
  return "access points: $before before, [llength [$block getAccessPoints]] after pin access afresh"
}
