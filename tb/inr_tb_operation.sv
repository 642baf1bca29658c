// one open operation of the random traffic
class open_operation;
  bit [7:0] tree;
  bit [7:0] epoch;
  bit [15:0] seq;
  bit [9:0] index;
  int dtype;
  bit [3:0] remaining[$];
  bit [3:0] sent[$];
  int unaccepted;
  bit closed;
endclass
