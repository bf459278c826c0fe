# cells added since the grid was built join the supplies too
global_connect
