# routing, finishing and views of the top
