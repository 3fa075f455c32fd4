# Clock tree, routing and final views
