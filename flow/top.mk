# Top clock tree, routes and GDS
