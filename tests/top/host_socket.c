#include <errno.h>
#include <poll.h>
#include <stdint.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>
#include <sys/socket.h>
#include <sys/un.h>
#include <unistd.h>

// verilator compiles this file as c++, and the simulation calls it through dpi-c
#ifdef __cplusplus
extern "C" {
#endif

#define PROTOCOL_VERSION 2

static int listener = -1;
static int client = -1;

// payload of the last write, of which the bench takes what fits in the bridge model's buffer
static uint8_t *to_card;
static size_t to_card_size, to_card_taken, to_card_room;

static uint8_t *from_card;
static size_t from_card_size, from_card_room;

static char command[65536];

static void put_u32(uint8_t *out, uint32_t value)
{
    for (int i = 0; i < 4; i++) out[i] = (uint8_t)(value >> (8 * i));
}

static void put_u64(uint8_t *out, uint64_t value)
{
    for (int i = 0; i < 8; i++) out[i] = (uint8_t)(value >> (8 * i));
}

static uint64_t get_u64(const uint8_t *in)
{
    uint64_t value = 0;
    for (int i = 7; i >= 0; i--) value = value << 8 | in[i];
    return value;
}

static uint32_t get_u32(const uint8_t *in)
{
    return (uint32_t)in[0] | (uint32_t)in[1] << 8 | (uint32_t)in[2] << 16 | (uint32_t)in[3] << 24;
}

static void grow(uint8_t **buffer, size_t *room, size_t need)
{
    if (need <= *room) return;
    size_t size = *room ? *room : 4096;
    while (size < need) size *= 2;
    *buffer = (uint8_t *)realloc(*buffer, size);
    if (!*buffer) {
        fprintf(stderr, "host_socket: out of memory\n");
        exit(1);
    }
    *room = size;
}

static void drop_client(void)
{
    if (client >= 0) close(client);
    client = -1;
}

static int send_all(int fd, const uint8_t *data, size_t size)
{
    while (size > 0) {
        ssize_t sent = send(fd, data, size, MSG_NOSIGNAL);
        if (sent < 0 && errno == EINTR) continue;
        if (sent <= 0) return -1;
        data += sent;
        size -= (size_t)sent;
    }
    return 0;
}

// 0 on success, -1 when the client went away
static int receive_all(uint8_t *data, size_t size)
{
    while (size > 0) {
        ssize_t got = recv(client, data, size, 0);
        if (got < 0 && errno == EINTR) continue;
        if (got <= 0) return -1;
        data += got;
        size -= (size_t)got;
    }
    return 0;
}

// a second client is told the card is busy and closed at once
static void refuse_waiting(void)
{
    struct pollfd entry;
    entry.fd = listener;
    entry.events = POLLIN;
    entry.revents = 0;
    while (poll(&entry, 1, 0) > 0 && (entry.revents & POLLIN)) {
        int other = accept(listener, NULL, NULL);
        if (other < 0) return;
        uint8_t busy = 'B';
        send_all(other, &busy, 1);
        close(other);
    }
}

int host_socket_listen(const char *path)
{
    struct sockaddr_un address;
    if (strlen(path) >= sizeof(address.sun_path)) {
        fprintf(stderr, "host_socket: path too long: %s\n", path);
        return -1;
    }
    memset(&address, 0, sizeof(address));
    address.sun_family = AF_UNIX;
    strcpy(address.sun_path, path);
    unlink(path);
    listener = socket(AF_UNIX, SOCK_STREAM, 0);
    if (listener < 0 || bind(listener, (struct sockaddr *)&address, sizeof(address)) < 0 ||
        listen(listener, 4) < 0) {
        fprintf(stderr, "host_socket: cannot listen on %s: %s\n", path, strerror(errno));
        return -1;
    }
    return 0;
}

void host_socket_close(const char *path)
{
    drop_client();
    if (listener >= 0) close(listener);
    listener = -1;
    unlink(path);
}

// Blocks until the client asks for something that needs the simulation. Returns 'D', 'W', 'C', 'P', 'X'
// when the client closed (the next call waits for another), or -1 when the socket failed.
int host_socket_wait(long long cycles, long long *max_cycles, long long *want)
{
    for (;;) {
        if (client < 0) {
            client = accept(listener, NULL, NULL);
            if (client < 0) {
                if (errno == EINTR) continue;
                fprintf(stderr, "host_socket: accept failed: %s\n", strerror(errno));
                return -1;
            }
            uint8_t hello[13];
            hello[0] = 'H';
            put_u32(hello + 1, PROTOCOL_VERSION);
            put_u64(hello + 5, (uint64_t)cycles);
            if (send_all(client, hello, sizeof(hello)) < 0) {
                drop_client();
                continue;
            }
            // bytes the card wrote with no client connected stay for the next R
        }

        struct pollfd entries[2];
        entries[0].fd = client;
        entries[1].fd = listener;
        entries[0].events = entries[1].events = POLLIN;
        entries[0].revents = entries[1].revents = 0;
        if (poll(entries, 2, -1) < 0) {
            if (errno == EINTR) continue;
            return -1;
        }
        // the client's own close is taken before a waiting connection is refused, so the next client of a
        // harness that connects right after the last one closed is not told the card is busy
        if (!(entries[0].revents & (POLLIN | POLLHUP | POLLERR))) {
            if (entries[1].revents & POLLIN) refuse_waiting();
            continue;
        }

        uint8_t kind;
        if (receive_all(&kind, 1) < 0) {
            drop_client();
            return 'X';
        }
        uint8_t head[12];
        switch (kind) {
        case 'D': {
            if (receive_all(head, 12) < 0) break;
            *max_cycles = (long long)get_u64(head);
            uint32_t count = get_u32(head + 8);
            to_card_taken = to_card_size = 0;
            grow(&to_card, &to_card_room, count);
            if (receive_all(to_card, count) < 0) break;
            to_card_size = count;
            *want = count;
            return 'D';
        }
        case 'W':
            if (receive_all(head, 12) < 0) break;
            *max_cycles = (long long)get_u64(head);
            *want = (long long)get_u32(head + 8);
            return 'W';
        case 'P':
            return 'P';
        case 'C': {
            if (receive_all(head, 4) < 0) break;
            uint32_t count = get_u32(head);
            if (count >= sizeof(command)) {
                fprintf(stderr, "host_socket: control command of %u bytes refused\n", count);
                break;
            }
            if (receive_all((uint8_t *)command, count) < 0) break;
            command[count] = 0;
            return 'C';
        }
        default:
            fprintf(stderr, "host_socket: unknown message 0x%02x, client dropped\n", kind);
            break;
        }
        drop_client();
        return 'X';
    }
}

const char *host_socket_command(void)
{
    return command;
}

// next byte of the last write, or -1 when none is left
int host_socket_take(void)
{
    if (to_card_taken >= to_card_size) return -1;
    return to_card[to_card_taken++];
}

// the rest of the write is dropped, and the client is told how many bytes the bench took
int host_socket_taken(long long cycles, int taken)
{
    uint8_t head[13];
    head[0] = 'T';
    put_u64(head + 1, (uint64_t)cycles);
    put_u32(head + 9, (uint32_t)taken);
    to_card_taken = to_card_size = 0;
    if (client < 0 || send_all(client, head, sizeof(head)) < 0) {
        drop_client();
        return -1;
    }
    return 0;
}

int host_socket_purged(long long cycles)
{
    uint8_t head[9];
    head[0] = 'P';
    put_u64(head + 1, (uint64_t)cycles);
    if (client < 0 || send_all(client, head, sizeof(head)) < 0) {
        drop_client();
        return -1;
    }
    return 0;
}

void host_socket_card_byte(int value)
{
    grow(&from_card, &from_card_room, from_card_size + 1);
    from_card[from_card_size++] = (uint8_t)value;
}

int host_socket_held(void)
{
    return (int)from_card_size;
}

// a client that went away before its answer is dropped, and the bytes stay for the next one
int host_socket_reply(long long cycles)
{
    uint8_t head[13];
    head[0] = 'R';
    put_u64(head + 1, (uint64_t)cycles);
    put_u32(head + 9, (uint32_t)from_card_size);
    if (client < 0 || send_all(client, head, sizeof(head)) < 0 || send_all(client, from_card, from_card_size) < 0) {
        drop_client();
        return -1;
    }
    from_card_size = 0;
    return 0;
}

int host_socket_answer(const char *text)
{
    size_t size = strlen(text);
    uint8_t head[5];
    head[0] = 'K';
    put_u32(head + 1, (uint32_t)size);
    if (client < 0 || send_all(client, head, sizeof(head)) < 0 || send_all(client, (const uint8_t *)text, size) < 0) {
        drop_client();
        return -1;
    }
    return 0;
}

void host_socket_poll_busy(void)
{
    if (listener >= 0 && client >= 0) refuse_waiting();
}

#ifdef __cplusplus
}
#endif
