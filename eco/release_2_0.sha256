6698acb0b7c464e580ef3c00b2ff0d01103056e0ebe6270143f11fa7b6d4857a  mattole_fwd.def
26f98565fc1fd0ad69f96f982f731d75761ca183525fef2d3654559258ab87f5  mattole_fwd.v
