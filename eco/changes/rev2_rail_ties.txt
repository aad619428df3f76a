# VSS RAIL ENDS BESIDE THE SPINE
# The rails at the band's row ends stop short of the M5 straps beside the
# reorder buffer memories, so the memory clock buffers there draw their
# ground current along several um of bare rail.
# net  rail y  row end  strap x0  strap x1  M3 column x
VSS  50.760  145.422  144.612  144.828
VSS  51.300  209.358  209.412  209.628  209.606
VSS  50.760  209.358  209.412  209.628  209.606
