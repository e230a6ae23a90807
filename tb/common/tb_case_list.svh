// A unit bench's +only= list, held in the bench's own string only.
function automatic bit selected(input string name);
  string list = {",", only, ","};
  string key = {",", name, ","};
  if (only == "") return 1'b1;
  for (int i = 0; i + key.len() <= list.len(); i++) if (list.substr(i, i + key.len() - 1) == key) return 1'b1;
  return 1'b0;
endfunction
